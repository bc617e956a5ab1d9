include = "signoff/gardon_bde.limits.toml"
design = "build/release/src/design.json"
# The timing audit behind the clocks, sdc, constrained and exceptions checks ran past its 120-minute time-out on
# release 1.6's routed block (run 62); release 1.5's database, audited again beside it, went no faster
patience = 6

[files]
synth = "build/flow/synth/netlist.v"
def = "build/flow/results/asap7/gardon_bde/base/6_final.def"
gds = "build/flow/results/asap7/gardon_bde/base/6_final.gds"

# Setup slack at the slow corner, above the specification's limit: the timing models of release 1.2 left chip
# integration 0.9 ps of the period, and releases 1.3 and 1.4 kept 25 ps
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/release/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release/src/models/fakeregfile_128x64.v"]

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
