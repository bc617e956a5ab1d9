include = "signoff/gardon_bde.limits.toml"
name = "gardon_bde_fetch"
design = "build/fetch/src/design.json"
patience = 2

# Release 1.3: fetch arbitration and the BIST pass counter, an ECO on release 1.2's routed block (make eco-fetch)
[files]
synth = "build/fetch/synth/netlist.v"
def = "build/flow/results/asap7/gardon_bde/fetch/6_final.def"
gds = "build/flow/results/asap7/gardon_bde/fetch/6_final.gds"

# FROZEN BEGIN
# [frozen] written by make fetch-except (eco/fetch_except.py) from the ECO's netlist and placement lists
# Release 1.2's final layout, of which the ECO keeps ports, pins, outline, the places of every cell that it does
# not remove, the clock tree and the grid's layers
[frozen]
start = "build/flow/results/asap7/gardon_bde/bist/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional ECO on release 1.2's routed block: only fetch's arbitration and the BIST pass counter change, and only M8, M9, V7 and V8 carry the grid alone"
except = [
    # Cells that the ECO removes from fetch: the last-winner register and the gates of the old arbitration that
    # nothing reads any more
    "_057794_", "_057796_", "_057797_", "_057799_", "_057800_", "_057801_", "_057803_", "_057804_", "_057806_",
    "_057807_", "_057809_", "_057810_", "_057811_", "_057812_", "_057813_", "_057815_", "_057816_", "_057822_",
    "_057823_", "_057824_", "_057828_", "_057829_", "_057831_", "_057833_", "_057835_", "_057836_", "_057839_",
    "_057841_", "_057843_", "_057845_", "_057847_", "_057849_", "_057850_", "_057851_", "_057852_", "_057853_",
    "_057856_", "_057858_", "_057860_", "_057863_", "_057864_", "_066843_", "_072850_", "_072851_", "_072852_",
    "_072853_", "_072854_", "_072855_", "_072857_", "_072858_", "_073004_", "_073007_", "_073009_", "_073010_",
    "_073013_", "_073014_", "_073015_", "_073017_", "_073018_", "_073019_", "_073020_", "_073021_", "_073022_",
    "_073023_", "_073050_", "_073051_", "_073059_", "_073061_", "_073097_", "_073098_", "_073099_", "_073100_",
    "_073101_", "_073102_", "_073103_", "_073104_", "_073105_", "_073107_", "_073108_", "_073109_", "_073110_",
    "_073111_", "_073156_", "_073158_", "_073160_", "_073161_", "_073162_", "_076959_", "_076960_", "_076961_",
    "_076962_", "_076963_", "_076964_", "_076974_", "_076994_", "_076995_", "_076996_", "_076998_", "_077000_",
    "_077001_", "_077003_", "_077004_", "_077005_", "_077007_", "_077008_", "_077009_", "_077011_", "_077013_",
    "_077015_", "_077016_", "_077017_", "_077018_", "_077019_", "_077020_", "_077021_", "_077022_", "_077023_",
    "_077024_", "_077025_", "_077051_", "_077052_", "_077053_", "_077054_", "_077056_", "_077057_", "_077058_",
    "_077059_", "_077060_", "_077061_", "_077062_", "_077064_", "_077065_", "_077066_", "_077067_", "_077068_",
    "_077069_", "_077070_", "_077071_", "_077072_", "_077073_", "_077074_", "_077075_", "_077076_", "_077077_",
    "_077078_", "_077079_", "_077080_", "_077081_", "_077082_", "_077083_", "_077085_", "_077087_", "_077088_",
    "_077089_", "_077090_", "_077092_", "_077093_", "_077095_", "_077096_", "_077098_", "_077099_", "_077100_",
    "_077102_", "_077103_", "_077104_", "_077105_", "_077106_", "_077107_", "_077109_", "_077111_", "_077112_",
    "_077113_", "_077118_", "_077119_", "_077120_", "_077122_", "_077123_", "_077124_", "_077125_", "_077126_",
    "_077127_", "_077128_", "_077130_", "_077132_", "_077133_", "_077135_", "_077136_", "_077137_", "_077138_",
    "_077139_", "_077140_", "_077141_", "_077142_", "_077143_", "_077145_", "_077146_", "_077149_", "_077150_",
    "_077151_", "_077152_", "_077153_", "_077154_", "_080527_", "_080528_", "_080548_", "_080550_", "_080551_",
    "_080552_", "_080553_", "_080554_", "_080555_", "_080557_", "_080558_", "_080560_", "_080561_", "_080563_",
    "_080564_", "_080565_", "_080566_", "_080567_", "_080568_", "_080569_", "_080571_", "_080573_", "_080574_",
    "_080575_", "_080576_", "_080578_", "_080579_", "_080580_", "_080581_", "_080582_", "_080583_", "_080584_",
    "_080585_", "_080586_", "_080587_", "_080588_", "_080589_", "_080590_", "_080591_", "_080592_", "_080593_",
    "_080594_", "_080595_", "_080596_", "_080597_", "_080598_", "_080599_", "_080601_", "_080602_", "_080603_",
    "_080604_", "_080605_", "_080606_", "_080607_", "_080608_", "_080609_", "_080610_", "_080611_", "_080612_",
    "_080613_", "_080614_", "_080615_", "_080616_", "_080617_", "_080618_", "_080619_", "_080620_", "_080621_",
    "_080622_", "_080623_", "_080624_", "_080625_", "_080626_", "_080627_", "_080628_", "_080629_", "_080630_",
    "_080631_", "_080632_", "_080633_", "_080634_", "_080635_", "_080636_", "_080637_", "_080638_", "_080639_",
    "_080640_", "_080641_", "_080642_", "_080643_", "_080644_", "_080645_", "_080646_", "_080659_", "_080660_",
    "_080661_", "_080662_", "remap11751", "remap12340", "remap12341", "remap16411", "remap16412",
    "u_core.u_fetch.last_winner[0]$_SDFFE_PP0P_", "u_core.u_fetch.last_winner[1]$_SDFFE_PP0P_",
    "u_core.u_fetch.last_winner[2]$_SDFFE_PP0P_",
    # The BIST pass counter's old registers and every cell that served their inputs alone: ECO 1's next-state gates,
    # their repair cells and the cells of release 1.1 that fed only them
    "_070561_", "eco__089312_", "eco__089315_", "load_slew17983", "load_slew18310", "rebuffer19026",
    "rebuffer19094", "rebuffer19095", "rebuffer19119", "rebuffer19125", "rebuffer19126", "rebuffer19129",
    "rebuffer19131", "rebuffer19132", "rebuffer19134", "rebuffer19209", "rebuffer19588", "rebuffer19590",
    "remap18923", "remap19171", "remap19342", "remap19484", "remap19486", "remap19487", "remap19677", "remap19678",
    "remap19683", "remap19684", "remap19685", "remap19686", "u_bist.background[0]$_SDFFE_PP0P_",
    "u_bist.background[1]$_SDFFE_PP0P_", "u_bist.background[2]$_SDFFE_PP0P_",
    # Clock sinks that the ECO adds: the arbitration's level and starved pointers and the pass counter's
    # registers placed again beside the sequencer, each on the nearest ungated core_clk leaf
    "u_bist.background_2[0]$_SDFFE_PP0P_", "u_bist.background_2[1]$_SDFFE_PP0P_",
    "u_bist.background_2[2]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[0][0]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[0][1]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[0][2]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[1][0]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[1][1]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[1][2]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[2][0]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[2][1]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[2][2]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[3][0]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[3][1]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[3][2]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[4][0]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[4][1]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[4][2]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[5][0]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[5][1]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[5][2]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[6][0]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[6][1]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[6][2]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[7][0]$_SDFFE_PP0P_", "u_core.u_fetch.level_pointer[7][1]$_SDFFE_PP0P_",
    "u_core.u_fetch.level_pointer[7][2]$_SDFFE_PP0P_", "u_core.u_fetch.starved_pointer[0]$_SDFFE_PP0P_",
    "u_core.u_fetch.starved_pointer[1]$_SDFFE_PP0P_", "u_core.u_fetch.starved_pointer[2]$_SDFFE_PP0P_"
]
# FROZEN END

# The ECO's own targets: at most twice the trial synthesis's figures with the counter's new cone counted in
# (make fetch-trial: 983 cells added, 340 removed and 1,781 nets rerouted)
[[goal]]
figure = "cells_added"
max = 1966

[[goal]]
figure = "cells_removed"
max = 680

[[goal]]
figure = "nets_rerouted"
max = 3562

[[goal]]
figure = "cells_moved"
max = 0

# Setup slack at the slow corner, above the specification's limit: the timing models of release 1.2 left chip
# integration 0.9 ps of the period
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
sdc = ["build/fetch/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fetch/src/constraints/shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/fetch/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fetch/src/models/fakeregfile_128x64.v"]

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
