include = "signoff/gardon_bde.limits.toml"
name = "gardon_bde_dispatch"
design = "build/dispatch/src/design.json"
patience = 2

# Release 1.4: abort and fence release at the dispatch head, an ECO on release 1.3's routed block (make eco-dispatch)
[files]
synth = "build/dispatch/synth/netlist.v"
def = "build/flow/results/asap7/gardon_bde/dispatch/6_final.def"
gds = "build/flow/results/asap7/gardon_bde/dispatch/6_final.gds"

# FROZEN BEGIN
# [frozen] written by make dispatch-except (eco/dispatch_except.py) from the ECO's netlist and placement lists
# Release 1.3's final layout, of which the ECO keeps ports, pins, outline, the places of every cell that it does
# not remove, the clock tree and the grid's layers
[frozen]
start = "build/flow/results/asap7/gardon_bde/fetch/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional ECO on release 1.3's routed block: only dispatch's commit, hold and launch logic changes, and only M8, M9, V7 and V8 carry the grid alone"
except = [
    # Cells that the ECO removes: the gates of the old commit, hold and launch logic that nothing reads any more
    "_060167_", "_060168_", "_060169_", "_060170_", "_060205_", "_060207_", "_060209_", "_060395_", "_060416_",
    "_060417_", "_060419_", "_060420_", "_060421_", "_060422_", "_060424_", "_060460_", "_062235_", "_062236_",
    "_062546_", "_062549_", "_068060_", "_068061_", "_068062_", "_068063_", "_068064_", "_068065_", "_068066_",
    "_069259_", "_069405_", "_069500_", "_069503_", "_069504_", "_069506_", "_069507_", "_069509_", "_069510_",
    "_069512_", "_069513_", "_069514_", "_069515_", "_069517_", "_069518_", "_069519_", "_069520_", "_069521_",
    "_069523_", "_069524_", "_069525_", "_069526_", "_069527_", "_069528_", "_069551_", "_069562_", "_069564_",
    "_069714_", "_069715_", "_069739_", "_069741_", "_069742_", "_069743_", "_069954_", "_069955_", "_069956_",
    "_069957_", "_069962_", "_069963_", "_069968_", "_069969_", "_069970_", "_069972_", "_069974_", "_069977_",
    "_069979_", "_069980_", "_069981_", "_069983_", "_069985_", "_069986_", "_069987_", "_069988_", "_069989_",
    "_069990_", "_069991_", "_069992_", "_069993_", "_069995_", "_069996_", "_069997_", "_069998_", "_069999_",
    "_070000_", "_070001_", "_070002_", "_070003_", "_070004_", "_070005_", "_070006_", "_070007_", "_070011_",
    "_070012_", "_070014_", "_070016_", "_070017_", "_070018_", "_070020_", "_070022_", "_070023_", "_070024_",
    "_070025_", "_070026_", "_070027_", "_070028_", "_070029_", "_070030_", "_070031_", "_070032_", "_070033_",
    "_070034_", "_070035_", "_070036_", "_070068_", "_070070_", "_070071_", "_070072_", "_070074_", "_070076_",
    "_070077_", "_070078_", "_070081_", "_070082_", "_070083_", "_070084_", "_070085_", "_070087_", "_070088_",
    "_070089_", "_070090_", "_070091_", "_070093_", "_070096_", "_070097_", "_070099_", "_070101_", "_070102_",
    "_070103_", "_070104_", "_070106_", "_070107_", "_070108_", "_070109_", "_070110_", "_070112_", "_070115_",
    "_070116_", "_070117_", "_072121_", "_072135_", "_072136_", "_072137_", "_072138_", "_072242_", "_072243_",
    "_072244_", "_073025_", "_073026_", "_073027_", "_073028_", "_073029_", "_073030_", "_073031_", "_073032_",
    "_073033_", "_073034_", "_073035_", "_073036_", "_073037_", "_073038_", "_073039_", "_073040_", "_073041_",
    "_073042_", "_073043_", "_073044_", "_073045_", "_073046_", "_073047_", "_073117_", "_073736_", "_073737_",
    "_073738_", "_073740_", "_073741_", "_073742_", "_073743_", "_073744_", "_073745_", "_073746_", "_073747_",
    "_073748_", "_073749_", "_073750_", "_073751_", "_073752_", "_073753_", "_073754_", "_073755_", "_073756_",
    "_075203_", "_075261_", "_075262_", "_075263_", "_075264_", "_075265_", "_075295_", "_075296_", "_075317_",
    "_075318_", "_075550_", "_076072_", "_076073_", "_076074_", "_076075_", "_076076_", "_076077_", "_076078_",
    "_076079_", "_076727_", "_076728_", "_076751_", "_076946_", "_076976_", "_076977_", "_076978_", "_076979_",
    "_076980_", "_076981_", "_076982_", "_076983_", "_076984_", "_076985_", "_076986_", "_076987_", "_076988_",
    "_076989_", "_076990_", "_076991_", "_077172_", "_077173_", "_077174_", "_077175_", "_077176_", "_077177_",
    "_077178_", "_077179_", "_077180_", "_077181_", "_077182_", "_077183_", "_077184_", "_077185_", "_077186_",
    "_077187_", "_077188_", "_077189_", "_077190_", "_077191_", "_077192_", "_077217_", "_077218_", "_077231_",
    "_077232_", "_077233_", "_077641_", "_077764_", "_077765_", "_077766_", "_077767_", "_077768_", "_077769_",
    "_077770_", "_077771_", "_077772_", "_077773_", "_077774_", "_077775_", "_077776_", "_077777_", "_077778_",
    "_077779_", "_077780_", "_077781_", "_077782_", "_077783_", "_077784_", "_077785_", "_077979_", "_077981_",
    "_078004_", "_078005_", "_078006_", "_078007_", "_078008_", "_078009_", "_078010_", "_078011_", "_078012_",
    "_078013_", "_078014_", "_078015_", "_078016_", "_078017_", "_078018_", "_078019_", "_078020_", "_078021_",
    "_078022_", "_078023_", "_078024_", "_078025_", "_078026_", "_078027_", "_079028_", "_079029_", "_079030_",
    "_079032_", "_079033_", "_079034_", "_079035_", "_079036_", "_079046_", "_079047_", "_079048_", "_079049_",
    "_079050_", "_079051_", "_080511_", "_080512_", "_080524_", "_080525_", "_080526_", "_080704_", "_080724_",
    "_080725_", "_080726_", "_080727_", "_080834_", "_080835_", "_080836_", "_080837_", "_080838_", "_080839_",
    "_080840_", "_080841_", "_081602_", "_081618_", "_083438_", "_083462_", "_083492_", "_083493_", "_083495_",
    "_083496_", "_083497_", "_083498_", "_083499_", "_083501_", "_083516_", "_083517_", "_083533_", "_083537_",
    "_083541_", "_083542_", "_083543_", "_083544_", "_083545_", "_083556_", "_083561_", "_083562_", "_083563_",
    "_083564_", "_083569_", "_083610_", "_083611_", "_083612_", "_083613_", "_083615_", "_083617_", "_083618_",
    "_083619_", "_083620_", "_083621_", "_083622_", "_083671_", "_083801_", "_083805_", "_085419_", "_085728_",
    "_085773_", "_085776_", "_085777_", "_085808_", "_085809_", "_086001_", "_086003_", "_086004_", "_088116_",
    "_088117_", "_088118_", "_088119_", "_088120_", "_088121_", "_088122_", "_088123_", "_088124_", "_088125_",
    "_088126_", "_088207_", "_088560_", "_088565_", "_088575_", "_088576_", "_088577_", "_088578_", "_088579_",
    "_088631_", "_088932_", "_088993_", "_088994_", "_088995_", "_088996_", "_088997_", "_088998_", "_088999_",
    "_089112_", "_089113_", "_090097_", "_090098_", "_090099_", "_090661_", "_090662_", "_090663_", "_090664_",
    "_090665_", "_090666_", "_090675_", "_090676_", "_090716_", "_090721_", "_091301_", "_091388_", "_091389_",
    "_091390_", "_091415_", "_091416_", "_091417_", "_091418_", "_091419_", "_091420_", "_091421_", "_091506_",
    "_091507_", "_091508_", "_092360_", "_092361_", "_092362_", "_093358_", "_093360_", "_093361_", "_093362_",
    "_093363_", "_093364_", "_093365_", "_093366_", "_093367_", "_093376_", "_093377_", "_093378_", "hold16867",
    "input727", "rebuffer4050", "rebuffer4053", "rebuffer4054", "rebuffer4055", "rebuffer4056", "rebuffer4057",
    "rebuffer4058", "rebuffer4061", "rebuffer4345", "rebuffer4982", "rebuffer5404", "rebuffer5695", "rebuffer5696",
    "rebuffer5697", "rebuffer5698", "rebuffer5699", "rebuffer5700", "rebuffer5701", "rebuffer5702", "rebuffer5703",
    "rebuffer5705", "rebuffer5706", "rebuffer5707", "rebuffer5708", "rebuffer5709", "rebuffer5710", "rebuffer8868",
    "rebuffer9296", "rebuffer9297", "rebuffer9298", "rebuffer9299", "rebuffer9731", "rebuffer9764", "rebuffer9943",
    "remap11730", "remap12241", "remap12242", "remap12252", "remap12274", "remap12362", "remap12368",
    # Clock sinks that the ECO adds: the round-robin pick's held link and its number, each on the nearest
    # ungated core_clk leaf
    "u_core.u_dispatch.pick_claimed$_DFF_P_", "u_core.u_dispatch.pick_drop$_SDFF_PP0_",
    "u_core.u_dispatch.pick_link[0]$_DFF_P_", "u_core.u_dispatch.pick_link[1]$_DFF_P_"
]
# FROZEN END

# The ECO's own targets: at most twice the trial's figures (make dispatch-trial: 596 cells added,
# 519 removed and 2,006 nets rerouted)
[[goal]]
figure = "cells_added"
max = 1192

[[goal]]
figure = "cells_removed"
max = 1038

[[goal]]
figure = "nets_rerouted"
max = 4012

[[goal]]
figure = "cells_moved"
max = 0

# Setup slack at the slow corner, above the specification's limit, kept from release 1.3: the timing models of
# release 1.2 left chip integration 0.9 ps of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# BIST run length: seven passes of 2,560 operations, from the start write to the first read of done
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Modes
[[mode]]
name = "func"
sdc = ["build/dispatch/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dispatch/src/constraints/shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/dispatch/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/dispatch/src/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Outputs that the record and tag formats fix
[[allow]]
what = "constant_output"
names = [
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"
]
reason = "record addresses are 32-byte aligned"

[[allow]]
what = "constant_output"
names = [
    "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
    "axi_wdata[15]", "axi_wdata[139]", "axi_wdata[140]", "axi_wdata[141]", "axi_wdata[142]", "axi_wdata[143]",
    "axi_wdata[144]", "axi_wdata[145]", "axi_wdata[146]", "axi_wdata[147]", "axi_wdata[148]", "axi_wdata[149]",
    "axi_wdata[150]", "axi_wdata[151]", "axi_wdata[152]", "axi_wdata[153]", "axi_wdata[154]", "axi_wdata[155]",
    "axi_wdata[156]", "axi_wdata[157]", "axi_wdata[158]", "axi_wdata[159]", "axi_wdata[160]", "axi_wdata[161]",
    "axi_wdata[162]", "axi_wdata[163]", "axi_wdata[164]", "axi_wdata[165]", "axi_wdata[166]", "axi_wdata[167]",
    "axi_wdata[168]", "axi_wdata[169]", "axi_wdata[170]", "axi_wdata[171]", "axi_wdata[172]", "axi_wdata[173]",
    "axi_wdata[174]", "axi_wdata[175]", "axi_wdata[176]", "axi_wdata[177]", "axi_wdata[178]", "axi_wdata[179]",
    "axi_wdata[180]", "axi_wdata[181]", "axi_wdata[182]", "axi_wdata[183]", "axi_wdata[184]", "axi_wdata[185]",
    "axi_wdata[186]", "axi_wdata[187]", "axi_wdata[188]", "axi_wdata[189]", "axi_wdata[190]", "axi_wdata[191]",
    "axi_wdata[192]", "axi_wdata[193]", "axi_wdata[194]", "axi_wdata[195]", "axi_wdata[196]", "axi_wdata[197]",
    "axi_wdata[198]", "axi_wdata[199]", "axi_wdata[200]", "axi_wdata[201]", "axi_wdata[202]", "axi_wdata[203]",
    "axi_wdata[204]", "axi_wdata[205]", "axi_wdata[206]", "axi_wdata[207]", "axi_wdata[208]", "axi_wdata[209]",
    "axi_wdata[210]", "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]", "axi_wdata[214]", "axi_wdata[215]",
    "axi_wdata[216]", "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]", "axi_wdata[220]", "axi_wdata[221]",
    "axi_wdata[222]", "axi_wdata[223]", "axi_wdata[224]", "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]",
    "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]", "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]",
    "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]", "axi_wdata[239]",
    "axi_wdata[240]", "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]",
    "axi_wdata[246]", "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]",
    "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]", "axi_wdata[255]"
]
reason = "zero fields of both record types: the record type's upper bits, bytes 31:16 of a descriptor record and bytes 31:20 of a batch record, with the failed count's bits above 10, which the count limit of 1024 never reaches"

[[allow]]
what = "constant_output"
names = [
    "eng_dsp0_data[519]", "eng_dsp0_data[524]", "eng_dsp0_data[525]", "eng_dsp0_data[526]", "eng_dsp0_data[527]",
    "eng_dsp1_data[519]", "eng_dsp1_data[524]", "eng_dsp1_data[525]", "eng_dsp1_data[526]", "eng_dsp1_data[527]",
    "eng_dsp2_data[519]", "eng_dsp2_data[524]", "eng_dsp2_data[525]", "eng_dsp2_data[526]", "eng_dsp2_data[527]",
    "eng_dsp3_data[519]", "eng_dsp3_data[524]", "eng_dsp3_data[525]", "eng_dsp3_data[526]", "eng_dsp3_data[527]"
]
reason = "tag bits 15:12 are zero, and slot index bit 7 stays zero with 128 slots"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte lanes: registers are whole words"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "OKAY and EXOKAY are both success, so only bit 1 of a response is read"

[[allow]]
what = "unread_input"
names = [
    "eng_sts0_data[24]", "eng_sts0_data[25]", "eng_sts0_data[26]", "eng_sts0_data[27]", "eng_sts0_data[28]",
    "eng_sts0_data[29]", "eng_sts0_data[30]", "eng_sts0_data[31]", "eng_sts0_data[128]", "eng_sts0_data[129]",
    "eng_sts0_data[130]", "eng_sts0_data[131]", "eng_sts0_data[132]", "eng_sts0_data[133]", "eng_sts0_data[134]",
    "eng_sts0_data[135]", "eng_sts0_data[136]", "eng_sts0_data[137]", "eng_sts0_data[138]", "eng_sts0_data[139]",
    "eng_sts0_data[140]", "eng_sts0_data[141]", "eng_sts0_data[142]", "eng_sts0_data[143]", "eng_sts1_data[24]",
    "eng_sts1_data[25]", "eng_sts1_data[26]", "eng_sts1_data[27]", "eng_sts1_data[28]", "eng_sts1_data[29]",
    "eng_sts1_data[30]", "eng_sts1_data[31]", "eng_sts1_data[128]", "eng_sts1_data[129]", "eng_sts1_data[130]",
    "eng_sts1_data[131]", "eng_sts1_data[132]", "eng_sts1_data[133]", "eng_sts1_data[134]", "eng_sts1_data[135]",
    "eng_sts1_data[136]", "eng_sts1_data[137]", "eng_sts1_data[138]", "eng_sts1_data[139]", "eng_sts1_data[140]",
    "eng_sts1_data[141]", "eng_sts1_data[142]", "eng_sts1_data[143]", "eng_sts2_data[24]", "eng_sts2_data[25]",
    "eng_sts2_data[26]", "eng_sts2_data[27]", "eng_sts2_data[28]", "eng_sts2_data[29]", "eng_sts2_data[30]",
    "eng_sts2_data[31]", "eng_sts2_data[128]", "eng_sts2_data[129]", "eng_sts2_data[130]", "eng_sts2_data[131]",
    "eng_sts2_data[132]", "eng_sts2_data[133]", "eng_sts2_data[134]", "eng_sts2_data[135]", "eng_sts2_data[136]",
    "eng_sts2_data[137]", "eng_sts2_data[138]", "eng_sts2_data[139]", "eng_sts2_data[140]", "eng_sts2_data[141]",
    "eng_sts2_data[142]", "eng_sts2_data[143]", "eng_sts3_data[24]", "eng_sts3_data[25]", "eng_sts3_data[26]",
    "eng_sts3_data[27]", "eng_sts3_data[28]", "eng_sts3_data[29]", "eng_sts3_data[30]", "eng_sts3_data[31]",
    "eng_sts3_data[128]", "eng_sts3_data[129]", "eng_sts3_data[130]", "eng_sts3_data[131]", "eng_sts3_data[132]",
    "eng_sts3_data[133]", "eng_sts3_data[134]", "eng_sts3_data[135]", "eng_sts3_data[136]", "eng_sts3_data[137]",
    "eng_sts3_data[138]", "eng_sts3_data[139]", "eng_sts3_data[140]", "eng_sts3_data[141]", "eng_sts3_data[142]",
    "eng_sts3_data[143]"
]
reason = "reserved status bits 31:24 and 143:128, ignored by the specification"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_queue[*].u_queue_fifo.write_pointer", "g_queue[*].u_queue_fifo.read_pointer"]
reason = "Gray-coded pointers of the submission FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["core_crossing_active"]
reason = "level that tells the APB side that the core side of the crossings is out of reset"

[[crossing]]
scheme = "qualified"
from = ["g_queue[*].u_queue_fifo.g_entry[*].payload"]
reason = "FIFO entries, read only while the synchronized write pointer differs from the read pointer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_hold"]
to = ["u_bridge.target_data"]
reason = "request held in flops, copied only once the synchronized request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_hold"]
reason = "response held in flops, read only once the synchronized acknowledge toggle matches the request toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "raw resets, each released into both clocks through bde_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the test mode holds every synchronized reset released, so the raw resets reach only the synchronizers"
