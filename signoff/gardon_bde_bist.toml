include = "signoff/gardon_bde.limits.toml"
name = "gardon_bde_bist"
design = "build/eco/src/design.json"
patience = 2

# Release 1.2: the BIST data backgrounds, an ECO on release 1.1's routed block (make eco-bist)
[files]
synth = "build/eco/synth/netlist.v"
def = "build/flow/results/asap7/gardon_bde/bist/6_final.def"
gds = "build/flow/results/asap7/gardon_bde/bist/6_final.gds"

# Release 1.1's final layout, of which the ECO keeps ports, pins, outline, the places of every cell that it does not
# remove, the clock tree and the grid's layers
[frozen]
start = "build/flow/results/asap7/gardon_bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional ECO on release 1.1's routed block: only the BIST's cones change, and only M8, M9, V7 and V8 carry the grid alone"
except = [
    # Registers that the ECO removes: the write and compare values, which each SRAM group now holds in registers
    # of its own with the background index
    "u_bist.compare_value$_DFF_P_", "u_bist.write_value$_DFF_P_",
    # Buffers and inverters that the ECO removes: the broadcast trees of the old write and compare values, and
    # the scan path buffer behind the removed compare value register
    "_056413_", "_056417_", "_056421_", "_056424_", "_056427_", "_056430_", "_056433_", "_056435_", "_056439_",
    "_056442_", "_056445_", "_056448_", "_056451_", "_056455_", "_056463_", "_056467_", "_056470_", "_056473_",
    "_056476_", "_056479_", "_062017_", "_066593_", "_066596_", "_066599_", "_066602_", "_067393_", "_067396_",
    "_067399_", "_067404_", "_067407_", "_067410_", "_067413_", "_067416_", "_067420_", "_067423_", "_067426_",
    "_067430_", "_067433_", "_067436_", "_067438_", "_067446_", "_067451_", "_067453_", "_067457_", "_067460_",
    "_067465_", "_067467_", "_067471_", "_067473_", "_067554_", "_067558_", "_067561_", "_067565_", "_067575_",
    "_067582_", "_067586_", "_067589_", "_067591_", "_067597_", "_067599_", "_067603_", "_067608_", "_067612_",
    "_067615_", "_067619_", "_069281_", "_069285_", "_069287_", "_069292_", "_069294_", "_069297_", "_069301_",
    "_069304_", "_069307_", "_069310_", "_069313_", "_069316_", "_069322_", "_069325_", "_069328_", "_069332_",
    "_069336_", "_069339_", "_069342_", "_069345_", "_069350_", "_069352_", "_069356_", "_069359_", "_070564_",
    "_070568_", "_070571_", "_070574_", "_070577_", "_070579_", "_070582_", "_070590_", "_070719_", "_070722_",
    "_070725_", "_070729_", "_070732_", "_070734_", "_070738_", "_070741_", "_073463_", "_075214_", "_075311_",
    "_076966_", "_084592_", "_084594_", "_084596_", "_084600_", "_084602_", "_084604_", "_084606_", "_084608_",
    "_084610_", "_084612_", "_084614_", "_086920_", "_086922_", "_086928_", "_086930_", "_086932_", "_086934_",
    "_086936_", "_086938_", "_086940_", "_086942_", "_086946_", "_086948_", "_086950_", "_086952_", "_086954_",
    "_086956_", "_086958_", "_086960_", "_086964_", "_086966_", "_086968_", "_086970_", "_086972_", "_086974_",
    "_086978_", "_086980_", "_086982_", "_086984_", "_086994_", "_086996_", "_087000_", "_087002_", "_087004_",
    "_087006_", "_087008_", "_087010_", "_087012_", "_087022_", "_087040_", "_087042_", "_087072_", "_087074_",
    "_087076_", "_087078_", "_087082_", "_087123_", "_087135_", "_087137_", "_087139_", "_089030_", "_089032_",
    "_089034_", "_089040_", "_089042_", "_089048_", "hold12701", "hold12702", "hold12711", "hold12712", "hold12746",
    "hold13293", "hold13294", "hold13320", "hold13327", "hold13333", "hold13336", "hold13340", "hold13344",
    "hold16490", "hold17538", "hold17836", "hold17878", "hold17903", "load_slew10690", "load_slew10699",
    "rebuffer10082", "rebuffer10096", "rebuffer10099", "rebuffer10100", "rebuffer10101", "rebuffer10128",
    "rebuffer10215", "rebuffer10239", "rebuffer10810", "rebuffer10997", "rebuffer10998", "rebuffer10999",
    "rebuffer11084", "rebuffer11085", "rebuffer11092", "rebuffer11129", "rebuffer11130", "rebuffer11131",
    "rebuffer11132", "rebuffer11135", "rebuffer11136", "rebuffer11137", "rebuffer11138", "rebuffer11139",
    "rebuffer11140", "rebuffer11141", "rebuffer11142", "rebuffer11143", "rebuffer11144", "rebuffer11145",
    "rebuffer11146", "rebuffer11147", "rebuffer11148", "rebuffer11149", "rebuffer11151", "rebuffer11152",
    "rebuffer11153", "rebuffer11154", "rebuffer11155", "rebuffer11157", "rebuffer11159", "rebuffer11160",
    "rebuffer11161", "rebuffer11162", "rebuffer11163", "rebuffer11164", "rebuffer11165", "rebuffer11167",
    "rebuffer11168", "rebuffer11169", "rebuffer11170", "rebuffer11171", "rebuffer11172", "rebuffer11173",
    "rebuffer11174", "rebuffer11175", "rebuffer11176", "rebuffer11177", "rebuffer11178", "rebuffer11179",
    "rebuffer11180", "rebuffer11181", "rebuffer11182", "rebuffer11183", "rebuffer11184", "rebuffer11185",
    "rebuffer11186", "rebuffer11187", "rebuffer11188", "rebuffer11189", "rebuffer11190", "rebuffer11191",
    "rebuffer11192", "rebuffer11193", "rebuffer11194", "rebuffer11195", "rebuffer11196", "rebuffer15775",
    "rebuffer15931", "rebuffer15963", "rebuffer15998", "rebuffer16028", "rebuffer16032", "rebuffer4470",
    "rebuffer4471", "rebuffer6143", "rebuffer6298", "rebuffer6311", "rebuffer6312", "rebuffer6313", "rebuffer6314",
    "rebuffer6614", "rebuffer6762", "rebuffer6837", "rebuffer6838", "rebuffer6839", "rebuffer6840", "rebuffer6841",
    "rebuffer6842", "rebuffer6843", "rebuffer6844", "rebuffer6845", "rebuffer6846", "rebuffer6847", "rebuffer6849",
    "rebuffer6850", "rebuffer8086", "rebuffer8088", "rebuffer8130", "rebuffer8136", "rebuffer8138", "rebuffer8150",
    "rebuffer8151", "rebuffer8153", "rebuffer8158", "rebuffer8206", "rebuffer8208", "rebuffer8209", "rebuffer8213",
    "rebuffer8214", "rebuffer8215", "rebuffer8220", "rebuffer8231", "rebuffer8248", "rebuffer8252", "rebuffer8253",
    "rebuffer8254", "rebuffer8255", "rebuffer8271", "rebuffer8276", "rebuffer8282", "rebuffer8758", "rebuffer8759",
    "rebuffer8760", "rebuffer8774", "rebuffer8777", "rebuffer8804", "rebuffer8814", "rebuffer8815", "rebuffer8839",
    "rebuffer8840", "rebuffer8852", "rebuffer8866", "rebuffer8867", "rebuffer9259", "rebuffer9260", "rebuffer9768",
    "rebuffer9769", "rebuffer9871", "rebuffer9895", "rebuffer9897", "rebuffer9902", "rebuffer9928", "rebuffer9929",
    "rebuffer9930", "rebuffer9954", "rebuffer9983",
    # Gates that the ECO removes: the old compare gates, which test two bits of a word against the one compare
    # value, and those gather SRAM write-data gates that take the old write value where a word bit cannot go
    "_056406_", "_056408_", "_056409_", "_056411_", "_056412_", "_056414_", "_056415_", "_056416_", "_056418_",
    "_056419_", "_056420_", "_056422_", "_056423_", "_056425_", "_056426_", "_056428_", "_056429_", "_056431_",
    "_056432_", "_056434_", "_056436_", "_056437_", "_056438_", "_056440_", "_056441_", "_056443_", "_056444_",
    "_056446_", "_056447_", "_056449_", "_056450_", "_056452_", "_056453_", "_056454_", "_056456_", "_056457_",
    "_056458_", "_056459_", "_056460_", "_056461_", "_056462_", "_056464_", "_056465_", "_056466_", "_056468_",
    "_056469_", "_056471_", "_056472_", "_056474_", "_056475_", "_056477_", "_056478_", "_056480_", "_056481_",
    "_056482_", "_056483_", "_056622_", "_066592_", "_066594_", "_066595_", "_066597_", "_066598_", "_066600_",
    "_066601_", "_066603_", "_067389_", "_067390_", "_067392_", "_067394_", "_067395_", "_067397_", "_067398_",
    "_067400_", "_067401_", "_067402_", "_067403_", "_067405_", "_067406_", "_067408_", "_067409_", "_067411_",
    "_067412_", "_067414_", "_067415_", "_067417_", "_067418_", "_067419_", "_067421_", "_067422_", "_067424_",
    "_067425_", "_067427_", "_067428_", "_067429_", "_067431_", "_067432_", "_067434_", "_067435_", "_067437_",
    "_067439_", "_067440_", "_067441_", "_067442_", "_067443_", "_067444_", "_067445_", "_067447_", "_067448_",
    "_067449_", "_067450_", "_067452_", "_067454_", "_067455_", "_067456_", "_067458_", "_067459_", "_067461_",
    "_067462_", "_067463_", "_067464_", "_067466_", "_067468_", "_067469_", "_067470_", "_067472_", "_067474_",
    "_067475_", "_067476_", "_067477_", "_067479_", "_067480_", "_067482_", "_067484_", "_067485_", "_067487_",
    "_067488_", "_067489_", "_067491_", "_067492_", "_067494_", "_067495_", "_067496_", "_067498_", "_067499_",
    "_067501_", "_067502_", "_067504_", "_067505_", "_067507_", "_067508_", "_067509_", "_067511_", "_067512_",
    "_067513_", "_067515_", "_067516_", "_067517_", "_067553_", "_067555_", "_067556_", "_067557_", "_067559_",
    "_067560_", "_067562_", "_067563_", "_067564_", "_067566_", "_067567_", "_067568_", "_067569_", "_067570_",
    "_067571_", "_067572_", "_067573_", "_067574_", "_067576_", "_067577_", "_067578_", "_067579_", "_067580_",
    "_067581_", "_067583_", "_067584_", "_067585_", "_067587_", "_067588_", "_067592_", "_067593_", "_067594_",
    "_067595_", "_067596_", "_067598_", "_067600_", "_067601_", "_067602_", "_067604_", "_067605_", "_067606_",
    "_067607_", "_067609_", "_067610_", "_067611_", "_067613_", "_067614_", "_067616_", "_067617_", "_067618_",
    "_067620_", "_067621_", "_067622_", "_067624_", "_067625_", "_067627_", "_067628_", "_067629_", "_067631_",
    "_067633_", "_067634_", "_067635_", "_067637_", "_067638_", "_067640_", "_067641_", "_067642_", "_067644_",
    "_067645_", "_067647_", "_067649_", "_067667_", "_069276_", "_069277_", "_069279_", "_069280_", "_069282_",
    "_069283_", "_069284_", "_069286_", "_069288_", "_069289_", "_069290_", "_069291_", "_069293_", "_069295_",
    "_069296_", "_069298_", "_069299_", "_069300_", "_069302_", "_069303_", "_069305_", "_069306_", "_069308_",
    "_069309_", "_069311_", "_069312_", "_069314_", "_069315_", "_069317_", "_069318_", "_069319_", "_069320_",
    "_069321_", "_069323_", "_069324_", "_069326_", "_069327_", "_069329_", "_069330_", "_069331_", "_069333_",
    "_069334_", "_069335_", "_069337_", "_069338_", "_069340_", "_069341_", "_069343_", "_069344_", "_069346_",
    "_069347_", "_069348_", "_069349_", "_069351_", "_069353_", "_069354_", "_069355_", "_069357_", "_069358_",
    "_069360_", "_069361_", "_069362_", "_069364_", "_069366_", "_069367_", "_069368_", "_069369_", "_069371_",
    "_069372_", "_069374_", "_069375_", "_069377_", "_069378_", "_069380_", "_069381_", "_069383_", "_069384_",
    "_069386_", "_069387_", "_069388_", "_069390_", "_069391_", "_069393_", "_069394_", "_069396_", "_069398_",
    "_069399_", "_069400_", "_069401_", "_069403_", "_069404_", "_070521_", "_070523_", "_070524_", "_070526_",
    "_070527_", "_070529_", "_070530_", "_070532_", "_070533_", "_070535_", "_070536_", "_070537_", "_070539_",
    "_070540_", "_070542_", "_070543_", "_070545_", "_070546_", "_070547_", "_070549_", "_070550_", "_070552_",
    "_070553_", "_070555_", "_070556_", "_070558_", "_070559_", "_070560_", "_070562_", "_070563_", "_070565_",
    "_070566_", "_070567_", "_070569_", "_070570_", "_070572_", "_070573_", "_070575_", "_070576_", "_070578_",
    "_070580_", "_070581_", "_070583_", "_070584_", "_070585_", "_070586_", "_070587_", "_070588_", "_070589_",
    "_070718_", "_070720_", "_070721_", "_070723_", "_070724_", "_070726_", "_070727_", "_070728_", "_070730_",
    "_070731_", "_070733_", "_070735_", "_070736_", "_070737_", "_070739_", "_070740_", "_070742_", "_070743_",
    "_070744_", "_070806_", "_070808_", "_070809_", "_070810_", "_070812_", "_070813_", "_070814_", "_070816_",
    "_070818_", "_071355_", "_071480_", "_072794_", "_073459_", "_073460_", "_073461_", "_073462_", "_073472_",
    "_073473_", "_073474_", "_075212_", "_075213_", "_075310_", "_075505_", "_076040_", "_076041_", "_076941_",
    "_076965_", "_079428_", "_079429_", "_081075_", "_083253_", "_083254_", "_083255_", "_083256_", "_083257_",
    "_083258_", "_083259_", "_083260_", "_083261_", "_083262_", "_083263_", "_083264_", "_083265_", "_083266_",
    "_083267_", "_083268_", "_083269_", "_083270_", "_083271_", "_083272_", "_083273_", "_083274_", "_083275_",
    "_083276_", "_083277_", "_083278_", "_083279_", "_083280_", "_083281_", "_083282_", "_083283_", "_083290_",
    "_083291_", "_083292_", "_083293_", "_083294_", "_083295_", "_083296_", "_083297_", "_083298_", "_083299_",
    "_083300_", "_083326_", "_083327_", "_083328_", "_083329_", "_083330_", "_083331_", "_083332_", "_083333_",
    "_083334_", "_083335_", "_083336_", "_083337_", "_083338_", "_083339_", "_083340_", "_083341_", "_083342_",
    "_083343_", "_083344_", "_083345_", "_083346_", "_083347_", "_083348_", "_083349_", "_083350_", "_083351_",
    "_083352_", "_083353_", "_083354_", "_083355_", "_083356_", "_083357_", "_083358_", "_083359_", "_083360_",
    "_083361_", "_083362_", "_083363_", "_083364_", "_083365_", "_083366_", "_083367_", "_083368_", "_083369_",
    "_083370_", "_083371_", "_083372_", "_083373_", "_083374_", "_083375_", "_083376_", "_083377_", "_084487_",
    "_084488_", "_084489_", "_084490_", "_084491_", "_084492_", "_084493_", "_084494_", "_084495_", "_084496_",
    "_084497_", "_084498_", "_084499_", "_084500_", "_084501_", "_084502_", "_084503_", "_084504_", "_084505_",
    "_084506_", "_084507_", "_084508_", "_084509_", "_084510_", "_084511_", "_084512_", "_084513_", "_084514_",
    "_084515_", "_084516_", "_084517_", "_084518_", "_084519_", "_084520_", "_084521_", "_084522_", "_084523_",
    "_084524_", "_084525_", "_084526_", "_084527_", "_084528_", "_084529_", "_084530_", "_084531_", "_084532_",
    "_084533_", "_084534_", "_084535_", "_084536_", "_084537_", "_084538_", "_084539_", "_084540_", "_084541_",
    "_084542_", "_084543_", "_084544_", "_084545_", "_084546_", "_084547_", "_084548_", "_084549_", "_084550_",
    "_084551_", "_084552_", "_084553_", "_084554_", "_084555_", "_084556_", "_084557_", "_084558_", "_084559_",
    "_084560_", "_084578_", "_084579_", "_084580_", "_084581_", "_084582_", "_084583_", "_084584_", "_084585_",
    "_084586_", "_084587_", "_084588_", "_084589_", "_084590_", "_084591_", "_084593_", "_084595_", "_084597_",
    "_084599_", "_084601_", "_084603_", "_084605_", "_084607_", "_084609_", "_084611_", "_084613_", "_085549_",
    "_085550_", "_085551_", "_085581_", "_085582_", "_085583_", "_085584_", "_085585_", "_085586_", "_085587_",
    "_085588_", "_085589_", "_085590_", "_085591_", "_085592_", "_085593_", "_085699_", "_085700_", "_085701_",
    "_085702_", "_086789_", "_086790_", "_086791_", "_086792_", "_086793_", "_086794_", "_086795_", "_086796_",
    "_086797_", "_086798_", "_086843_", "_086844_", "_086845_", "_086846_", "_086847_", "_086848_", "_086849_",
    "_086850_", "_086851_", "_086852_", "_086853_", "_086854_", "_086855_", "_086856_", "_086857_", "_086858_",
    "_086859_", "_086860_", "_086861_", "_086862_", "_086863_", "_086864_", "_086865_", "_086866_", "_086867_",
    "_086868_", "_086869_", "_086870_", "_086871_", "_086872_", "_086873_", "_086874_", "_086875_", "_086876_",
    "_086877_", "_086878_", "_086879_", "_086880_", "_086881_", "_086882_", "_086883_", "_086884_", "_086885_",
    "_086886_", "_086887_", "_086888_", "_086889_", "_086890_", "_086891_", "_086892_", "_086893_", "_086894_",
    "_086895_", "_086896_", "_086897_", "_086898_", "_086899_", "_086900_", "_086901_", "_086902_", "_086903_",
    "_086904_", "_086905_", "_086906_", "_086907_", "_086908_", "_086909_", "_086910_", "_086911_", "_086919_",
    "_086921_", "_086923_", "_086925_", "_086927_", "_086929_", "_086931_", "_086933_", "_086935_", "_086937_",
    "_086939_", "_086941_", "_086943_", "_086945_", "_086947_", "_086949_", "_086951_", "_086953_", "_086955_",
    "_086957_", "_086959_", "_086961_", "_086963_", "_086965_", "_086967_", "_086969_", "_086971_", "_086973_",
    "_086975_", "_086977_", "_086979_", "_086981_", "_086983_", "_086985_", "_086987_", "_086989_", "_086991_",
    "_086993_", "_086995_", "_086997_", "_086999_", "_087001_", "_087003_", "_087005_", "_087007_", "_087009_",
    "_087011_", "_087013_", "_087015_", "_087017_", "_087019_", "_087021_", "_087023_", "_087025_", "_087027_",
    "_087029_", "_087031_", "_087033_", "_087035_", "_087037_", "_087039_", "_087041_", "_087070_", "_087071_",
    "_087073_", "_087075_", "_087077_", "_087079_", "_087081_", "_087083_", "_087122_", "_087125_", "_087126_",
    "_087127_", "_087128_", "_087129_", "_087130_", "_087131_", "_087132_", "_087133_", "_087134_", "_087136_",
    "_087138_", "_087143_", "_087144_", "_089029_", "_089031_", "_089033_", "_089035_", "_089037_", "_089039_",
    "_089041_", "_089043_", "_089045_", "_089047_", "remap16204",
    # Clock sinks that the ECO adds: the new background and value registers, each on the nearest core_clk leaf
    "u_bist.background[0]$_SDFFE_PP0P_", "u_bist.background[1]$_SDFFE_PP0P_", "u_bist.background[2]$_SDFFE_PP0P_",
    "u_bist.bank_compare_background[0]$_DFF_P_", "u_bist.bank_compare_background[1]$_DFF_P_",
    "u_bist.bank_compare_background[2]$_DFF_P_", "u_bist.bank_compare_value$_DFF_P_",
    "u_bist.bank_write_background[0]$_DFF_P_", "u_bist.bank_write_background[1]$_DFF_P_",
    "u_bist.bank_write_background[2]$_DFF_P_", "u_bist.bank_write_value$_DFF_P_",
    "u_bist.gather_compare_background[0]$_DFF_P_", "u_bist.gather_compare_background[1]$_DFF_P_",
    "u_bist.gather_compare_background[2]$_DFF_P_", "u_bist.gather_compare_value$_DFF_P_",
    "u_bist.gather_write_background[0]$_DFF_P_", "u_bist.gather_write_background[1]$_DFF_P_",
    "u_bist.gather_write_background[2]$_DFF_P_", "u_bist.gather_write_value$_DFF_P_"
]

# The ECO's own targets: at most twice the trial synthesis's figures (make eco-trial: 2,582 cells added, 1,159
# removed and 6,096 nets rerouted)
[[goal]]
figure = "cells_added"
max = 5164

[[goal]]
figure = "cells_removed"
max = 2318

[[goal]]
figure = "nets_rerouted"
max = 12192

# BIST run length: seven passes of 2,560 operations, from the start write to the first read of done
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Modes
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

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
