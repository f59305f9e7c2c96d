include = "signoff/chennai_ofdm.limits.toml"
name = "chennai_ofdm_eco_repair"
design = "build/repair/design.json"
# Multiply every time-out by six: on a shared machine the workload on the final netlist ran past 40 minutes,
# and the constraint audit of 1,500 ports had done half of them after 60.
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The two-frame run of the repaired bench, as in the released configuration: it plays two frames (216,165 lines,
# 27.7 million clk_dsp cycles), far longer than the main bench's runs. Two faults need a second frame: a header's
# frame field taken from the other tuner, because both tuners count frame 0 from their first lock, and a bit of the
# drift rate step, which only a phase-reference result in tracking uses.
[[extra_bench]]
top = "chennai_ofdm_tb"
files = [
  "build/repair/src/tb/ofdm_tb_clocks.sv",
  "build/repair/src/tb/ofdm_tb_regport.sv",
  "build/repair/src/tb/ofdm_tb_samples.sv",
  "build/repair/src/tb/ofdm_tb_link.sv",
  "build/repair/src/tb/ofdm_tb_scoreboard.sv",
  "build/repair/src/tb/ofdm_tb_passthru.sv",
  "build/repair/src/tb/chennai_ofdm_tb.sv",
]
plusargs = ["+test=frames"]

[files]
synth = "build/repair/1_synth.v"
def = "build/repair/final.def"
gds = "build/repair/final.gds"

# The repairs are made on release 1.2's routed database, and everything but the changed logic stays as it was.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Removed: 483 cells of the cones that the repairs rebuilt (written by eco/repair/frozen.py)
  "_060728_", "_061474_", "_061569_", "_061807_", "_061809_", "_063014_", "_071494_", "_071517_",
  "_071540_", "_071542_", "_071689_", "_072126_", "_072146_", "_072152_", "_072153_", "_072154_",
  "_072155_", "_072437_", "_072440_", "_072539_", "_072540_", "_072541_", "_072583_", "_072606_",
  "_072607_", "_072617_", "_072618_", "_072619_", "_072622_", "_072623_", "_072624_", "_072625_",
  "_072667_", "_072668_", "_072669_", "_072707_", "_072712_", "_072713_", "_072714_", "_072723_",
  "_072728_", "_072729_", "_072730_", "_072733_", "_072747_", "_072748_", "_072766_", "_072769_",
  "_072781_", "_072802_", "_073002_", "_074149_", "_074510_", "_076808_", "_079181_", "_079226_",
  "_079256_", "_079281_", "_079325_", "_079337_", "_079341_", "_079343_", "_079463_", "_079465_",
  "_079502_", "_079503_", "_079504_", "_079509_", "_079510_", "_079545_", "_079546_", "_079547_",
  "_079550_", "_080386_", "_080387_", "_080388_", "_080389_", "_080390_", "_080417_", "_080438_",
  "_080439_", "_080441_", "_080445_", "_080447_", "_080448_", "_080449_", "_080450_", "_080451_",
  "_080452_", "_080454_", "_080455_", "_080456_", "_080457_", "_080458_", "_080479_", "_080480_",
  "_080481_", "_080483_", "_080484_", "_080485_", "_080642_", "_080651_", "_080653_", "_080655_",
  "_080656_", "_080681_", "_080683_", "_080684_", "_080688_", "_080689_", "_080705_", "_080720_",
  "_080987_", "_080988_", "_080990_", "_081003_", "_081004_", "_081005_", "_081006_", "_081007_",
  "_081045_", "_081046_", "_081128_", "_081147_", "_081148_", "_081157_", "_081163_", "_081164_",
  "_081165_", "_081237_", "_081238_", "_081239_", "_081240_", "_081376_", "_081397_", "_081410_",
  "_082753_", "_082755_", "_082757_", "_082759_", "_082761_", "_082763_", "_082801_", "_082803_",
  "_082811_", "_083128_", "_084828_", "_084838_", "_084953_", "_084973_", "_084975_", "_084976_",
  "_084977_", "_084978_", "_085010_", "_085012_", "_085014_", "_085016_", "_085018_", "_085089_",
  "_085090_", "_085091_", "_085092_", "_085093_", "_085096_", "_085241_", "_085243_", "_085244_",
  "_085354_", "_085355_", "_085389_", "_085401_", "_085404_", "_085450_", "_085453_", "_085454_",
  "_085470_", "_085471_", "_085482_", "_085492_", "_085493_", "_085502_", "_085503_", "_085524_",
  "_085525_", "_085537_", "_085538_", "_085539_", "_085589_", "_085594_", "_085595_", "_085597_",
  "_085598_", "_085599_", "_085600_", "_085610_", "_085612_", "_085623_", "_085628_", "_085645_",
  "_085646_", "_085702_", "_085734_", "_085735_", "_085736_", "_085737_", "_085738_", "_085739_",
  "_085740_", "_085741_", "_085748_", "_085749_", "_085750_", "_085751_", "_085752_", "_085753_",
  "_085754_", "_085755_", "_085756_", "_085757_", "_085758_", "_085766_", "_085767_", "_085768_",
  "_085769_", "_085770_", "_085771_", "_085772_", "_085773_", "_085774_", "_085775_", "_085776_",
  "_085777_", "_085778_", "_085779_", "_085780_", "_085781_", "_085782_", "_085783_", "_085784_",
  "_085785_", "_085786_", "_085787_", "_085788_", "_085789_", "_085790_", "_085791_", "_085792_",
  "_085793_", "_085794_", "_085795_", "_085796_", "_085815_", "_085833_", "_085842_", "_085861_",
  "_086021_", "_086025_", "_086026_", "_086028_", "_086044_", "_086045_", "_086046_", "_086047_",
  "_086048_", "_086049_", "_086064_", "_086065_", "_086068_", "_086069_", "_086070_", "_086084_",
  "_086085_", "_086112_", "_086113_", "_086114_", "_086115_", "_086147_", "_086148_", "_086149_",
  "_086164_", "_086165_", "_086221_", "_086222_", "_086223_", "_086238_", "_086242_", "_086243_",
  "_086244_", "_086247_", "_086248_", "_086249_", "_086250_", "_086251_", "_086252_", "_086269_",
  "_086270_", "_086271_", "_086272_", "_086273_", "_086276_", "_086292_", "_086293_", "_086294_",
  "_086300_", "_086301_", "_086305_", "_086306_", "_086307_", "_086308_", "_086335_", "_086368_",
  "_086488_", "_088776_", "_088834_", "_088835_", "_088836_", "_088918_", "_088929_", "_088930_",
  "_088931_", "_089335_", "_089344_", "_089346_", "_089350_", "_089354_", "_089355_", "_089359_",
  "_089363_", "_089365_", "_089367_", "_089369_", "_089371_", "_089373_", "_089374_", "_089375_",
  "_089400_", "_089422_", "_089449_", "_089463_", "_089464_", "_089465_", "_089470_", "_089563_",
  "_089585_", "_089589_", "_089590_", "_089593_", "_089602_", "_089603_", "_089604_", "_089605_",
  "_089608_", "_089609_", "_089627_", "_089628_", "_089629_", "_089631_", "_089632_", "_089638_",
  "_089640_", "_089641_", "_089652_", "_089655_", "_089658_", "_089672_", "_089679_", "_089680_",
  "_089681_", "_089682_", "_089684_", "_089708_", "_089709_", "_089716_", "_089717_", "_089719_",
  "_089720_", "_089721_", "_089722_", "_089724_", "_089725_", "_089728_", "_089775_", "_089778_",
  "_089783_", "_089786_", "_089788_", "_089789_", "_089800_", "_089801_", "_089802_", "_089806_",
  "_089807_", "_089808_", "_089809_", "_089810_", "_089811_", "_089817_", "_089819_", "_089820_",
  "_089821_", "_089823_", "_089824_", "_089825_", "_089832_", "_089848_", "_089849_", "_089850_",
  "_089851_", "_089852_", "_089853_", "_089856_", "_089857_", "_089859_", "_089861_", "_089862_",
  "_089863_", "_089864_", "_089865_", "_089866_", "_089867_", "_089868_", "_089869_", "_090380_",
  "_090381_", "_090382_", "_090383_", "_090384_", "_090385_", "_090386_", "_090387_", "_090496_",
  "_090497_", "_091241_", "_091247_", "_091260_", "_091267_", "_091268_", "_091269_", "_091287_",
  "_091288_", "_091289_", "_091290_", "_091291_", "_091390_", "_092281_", "_092311_", "_092312_",
  "_092313_", "_092314_", "_092584_", "_092585_", "_092595_", "rebuffer2909", "rebuffer3450", "rebuffer3705",
  "rebuffer3706", "rebuffer3751", "rebuffer3752", "rebuffer4953", "remap10017", "remap10018", "remap8132", "remap8534",
  "remap8655", "remap8660", "remap8690", "remap8691", "remap8732", "remap8734", "remap8737", "remap8740",
  "remap8744", "remap8746", "remap8998", "remap9903", "remap9904", "remap9924", "remap9938", "remap9959",
  "remap9960", "remap9969", "remap9992",
  # Given another master under the same name by the netlist step, and legalized again
  "_081034_", "_081035_", "_081036_", "_087878_", "_090495_",
  # Added flops
  "u_loops.g_stream[0].u_stream.null_armed$_SDFFE_PP0P_", "u_loops.g_stream[1].u_stream.null_armed$_SDFFE_PP0P_", "u_loops.g_stream[2].u_stream.null_armed$_SDFFE_PP0P_", "u_loops.g_stream[3].u_stream.null_armed$_SDFFE_PP0P_",
]
reason = "the repairs rebuild the cones of the twiddle port's serve term, the loop controller's queue, the front end's delay-line write and the four stream controllers' search, null start, failure count, frequency word and frame status, so the netlist step removes the old cones' cells and gives five start cells another master, which are legalized again; each stream controller gains one flop, which marks a block above the null threshold since the stream entered the null search"

# Size of the change, bounded from the repair stage's report of the change (1,284 cells added, 483 removed, 5 resized,
# 5 moved and 2,615 nets rerouted) with some room for the router's choices
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 550

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 3300

# The neighbours' pin orders stand committed in doc/handoff, and make views writes them again from the ECO's routed database.
[[rebuilt]]
committed = "doc/handoff/west_pins.csv"
built = "build/repair/views/handoff/west_pins.csv"

[[rebuilt]]
committed = "doc/handoff/east_pins.csv"
built = "build/repair/views/handoff/east_pins.csv"

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 0.953674
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_noc"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The specification makes each supply's M9 stripes the block's pins, and the SoC may join a stripe anywhere along it.
# Each rail is therefore fed on every one of its M9 stripes, at each crossing with an M8 stripe of the same net,
# where the via stacks into the mesh stand (20 um apart both ways, from 22.16 um for VDD and 12.16 um for VSS).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 22.16, 22.16], ["M9", 42.16, 22.16], ["M9", 62.16, 22.16], ["M9", 82.16, 22.16], ["M9", 102.16, 22.16], ["M9", 122.16, 22.16], ["M9", 142.16, 22.16], ["M9", 162.16, 22.16], ["M9", 182.16, 22.16], ["M9", 202.16, 22.16], ["M9", 222.16, 22.16], ["M9", 242.16, 22.16], ["M9", 262.16, 22.16],
  ["M9", 22.16, 42.16], ["M9", 42.16, 42.16], ["M9", 62.16, 42.16], ["M9", 82.16, 42.16], ["M9", 102.16, 42.16], ["M9", 122.16, 42.16], ["M9", 142.16, 42.16], ["M9", 162.16, 42.16], ["M9", 182.16, 42.16], ["M9", 202.16, 42.16], ["M9", 222.16, 42.16], ["M9", 242.16, 42.16], ["M9", 262.16, 42.16],
  ["M9", 22.16, 62.16], ["M9", 42.16, 62.16], ["M9", 62.16, 62.16], ["M9", 82.16, 62.16], ["M9", 102.16, 62.16], ["M9", 122.16, 62.16], ["M9", 142.16, 62.16], ["M9", 162.16, 62.16], ["M9", 182.16, 62.16], ["M9", 202.16, 62.16], ["M9", 222.16, 62.16], ["M9", 242.16, 62.16], ["M9", 262.16, 62.16],
  ["M9", 22.16, 82.16], ["M9", 42.16, 82.16], ["M9", 62.16, 82.16], ["M9", 82.16, 82.16], ["M9", 102.16, 82.16], ["M9", 122.16, 82.16], ["M9", 142.16, 82.16], ["M9", 162.16, 82.16], ["M9", 182.16, 82.16], ["M9", 202.16, 82.16], ["M9", 222.16, 82.16], ["M9", 242.16, 82.16], ["M9", 262.16, 82.16],
  ["M9", 22.16, 102.16], ["M9", 42.16, 102.16], ["M9", 62.16, 102.16], ["M9", 82.16, 102.16], ["M9", 102.16, 102.16], ["M9", 122.16, 102.16], ["M9", 142.16, 102.16], ["M9", 162.16, 102.16], ["M9", 182.16, 102.16], ["M9", 202.16, 102.16], ["M9", 222.16, 102.16], ["M9", 242.16, 102.16], ["M9", 262.16, 102.16],
  ["M9", 22.16, 122.16], ["M9", 42.16, 122.16], ["M9", 62.16, 122.16], ["M9", 82.16, 122.16], ["M9", 102.16, 122.16], ["M9", 122.16, 122.16], ["M9", 142.16, 122.16], ["M9", 162.16, 122.16], ["M9", 182.16, 122.16], ["M9", 202.16, 122.16], ["M9", 222.16, 122.16], ["M9", 242.16, 122.16], ["M9", 262.16, 122.16],
  ["M9", 22.16, 142.16], ["M9", 42.16, 142.16], ["M9", 62.16, 142.16], ["M9", 82.16, 142.16], ["M9", 102.16, 142.16], ["M9", 122.16, 142.16], ["M9", 142.16, 142.16], ["M9", 162.16, 142.16], ["M9", 182.16, 142.16], ["M9", 202.16, 142.16], ["M9", 222.16, 142.16], ["M9", 242.16, 142.16], ["M9", 262.16, 142.16],
  ["M9", 22.16, 162.16], ["M9", 42.16, 162.16], ["M9", 62.16, 162.16], ["M9", 82.16, 162.16], ["M9", 102.16, 162.16], ["M9", 122.16, 162.16], ["M9", 142.16, 162.16], ["M9", 162.16, 162.16], ["M9", 182.16, 162.16], ["M9", 202.16, 162.16], ["M9", 222.16, 162.16], ["M9", 242.16, 162.16], ["M9", 262.16, 162.16],
  ["M9", 22.16, 182.16], ["M9", 42.16, 182.16], ["M9", 62.16, 182.16], ["M9", 82.16, 182.16], ["M9", 102.16, 182.16], ["M9", 122.16, 182.16], ["M9", 142.16, 182.16], ["M9", 162.16, 182.16], ["M9", 182.16, 182.16], ["M9", 202.16, 182.16], ["M9", 222.16, 182.16], ["M9", 242.16, 182.16], ["M9", 262.16, 182.16],
  ["M9", 22.16, 202.16], ["M9", 42.16, 202.16], ["M9", 62.16, 202.16], ["M9", 82.16, 202.16], ["M9", 102.16, 202.16], ["M9", 122.16, 202.16], ["M9", 142.16, 202.16], ["M9", 162.16, 202.16], ["M9", 182.16, 202.16], ["M9", 202.16, 202.16], ["M9", 222.16, 202.16], ["M9", 242.16, 202.16], ["M9", 262.16, 202.16],
  ["M9", 22.16, 222.16], ["M9", 42.16, 222.16], ["M9", 62.16, 222.16], ["M9", 82.16, 222.16], ["M9", 102.16, 222.16], ["M9", 122.16, 222.16], ["M9", 142.16, 222.16], ["M9", 162.16, 222.16], ["M9", 182.16, 222.16], ["M9", 202.16, 222.16], ["M9", 222.16, 222.16], ["M9", 242.16, 222.16], ["M9", 262.16, 222.16],
]
sources.VSS = [
  ["M9", 12.16, 12.16], ["M9", 32.16, 12.16], ["M9", 52.16, 12.16], ["M9", 72.16, 12.16], ["M9", 92.16, 12.16], ["M9", 112.16, 12.16], ["M9", 132.16, 12.16], ["M9", 152.16, 12.16], ["M9", 172.16, 12.16], ["M9", 192.16, 12.16], ["M9", 212.16, 12.16], ["M9", 232.16, 12.16], ["M9", 252.16, 12.16], ["M9", 272.16, 12.16],
  ["M9", 12.16, 32.16], ["M9", 32.16, 32.16], ["M9", 52.16, 32.16], ["M9", 72.16, 32.16], ["M9", 92.16, 32.16], ["M9", 112.16, 32.16], ["M9", 132.16, 32.16], ["M9", 152.16, 32.16], ["M9", 172.16, 32.16], ["M9", 192.16, 32.16], ["M9", 212.16, 32.16], ["M9", 232.16, 32.16], ["M9", 252.16, 32.16], ["M9", 272.16, 32.16],
  ["M9", 12.16, 52.16], ["M9", 32.16, 52.16], ["M9", 52.16, 52.16], ["M9", 72.16, 52.16], ["M9", 92.16, 52.16], ["M9", 112.16, 52.16], ["M9", 132.16, 52.16], ["M9", 152.16, 52.16], ["M9", 172.16, 52.16], ["M9", 192.16, 52.16], ["M9", 212.16, 52.16], ["M9", 232.16, 52.16], ["M9", 252.16, 52.16], ["M9", 272.16, 52.16],
  ["M9", 12.16, 72.16], ["M9", 32.16, 72.16], ["M9", 52.16, 72.16], ["M9", 72.16, 72.16], ["M9", 92.16, 72.16], ["M9", 112.16, 72.16], ["M9", 132.16, 72.16], ["M9", 152.16, 72.16], ["M9", 172.16, 72.16], ["M9", 192.16, 72.16], ["M9", 212.16, 72.16], ["M9", 232.16, 72.16], ["M9", 252.16, 72.16], ["M9", 272.16, 72.16],
  ["M9", 12.16, 92.16], ["M9", 32.16, 92.16], ["M9", 52.16, 92.16], ["M9", 72.16, 92.16], ["M9", 92.16, 92.16], ["M9", 112.16, 92.16], ["M9", 132.16, 92.16], ["M9", 152.16, 92.16], ["M9", 172.16, 92.16], ["M9", 192.16, 92.16], ["M9", 212.16, 92.16], ["M9", 232.16, 92.16], ["M9", 252.16, 92.16], ["M9", 272.16, 92.16],
  ["M9", 12.16, 112.16], ["M9", 32.16, 112.16], ["M9", 52.16, 112.16], ["M9", 72.16, 112.16], ["M9", 92.16, 112.16], ["M9", 112.16, 112.16], ["M9", 132.16, 112.16], ["M9", 152.16, 112.16], ["M9", 172.16, 112.16], ["M9", 192.16, 112.16], ["M9", 212.16, 112.16], ["M9", 232.16, 112.16], ["M9", 252.16, 112.16], ["M9", 272.16, 112.16],
  ["M9", 12.16, 132.16], ["M9", 32.16, 132.16], ["M9", 52.16, 132.16], ["M9", 72.16, 132.16], ["M9", 92.16, 132.16], ["M9", 112.16, 132.16], ["M9", 132.16, 132.16], ["M9", 152.16, 132.16], ["M9", 172.16, 132.16], ["M9", 192.16, 132.16], ["M9", 212.16, 132.16], ["M9", 232.16, 132.16], ["M9", 252.16, 132.16], ["M9", 272.16, 132.16],
  ["M9", 12.16, 152.16], ["M9", 32.16, 152.16], ["M9", 52.16, 152.16], ["M9", 72.16, 152.16], ["M9", 92.16, 152.16], ["M9", 112.16, 152.16], ["M9", 132.16, 152.16], ["M9", 152.16, 152.16], ["M9", 172.16, 152.16], ["M9", 192.16, 152.16], ["M9", 212.16, 152.16], ["M9", 232.16, 152.16], ["M9", 252.16, 152.16], ["M9", 272.16, 152.16],
  ["M9", 12.16, 172.16], ["M9", 32.16, 172.16], ["M9", 52.16, 172.16], ["M9", 72.16, 172.16], ["M9", 92.16, 172.16], ["M9", 112.16, 172.16], ["M9", 132.16, 172.16], ["M9", 152.16, 172.16], ["M9", 172.16, 172.16], ["M9", 192.16, 172.16], ["M9", 212.16, 172.16], ["M9", 232.16, 172.16], ["M9", 252.16, 172.16], ["M9", 272.16, 172.16],
  ["M9", 12.16, 192.16], ["M9", 32.16, 192.16], ["M9", 52.16, 192.16], ["M9", 72.16, 192.16], ["M9", 92.16, 192.16], ["M9", 112.16, 192.16], ["M9", 132.16, 192.16], ["M9", 152.16, 192.16], ["M9", 172.16, 192.16], ["M9", 192.16, 192.16], ["M9", 212.16, 192.16], ["M9", 232.16, 192.16], ["M9", 252.16, 192.16], ["M9", 272.16, 192.16],
  ["M9", 12.16, 212.16], ["M9", 32.16, 212.16], ["M9", 52.16, 212.16], ["M9", 72.16, 212.16], ["M9", 92.16, 212.16], ["M9", 112.16, 212.16], ["M9", 132.16, 212.16], ["M9", 152.16, 212.16], ["M9", 172.16, 212.16], ["M9", 192.16, 212.16], ["M9", 212.16, 212.16], ["M9", 232.16, 212.16], ["M9", 252.16, 212.16], ["M9", 272.16, 212.16],
  ["M9", 12.16, 232.16], ["M9", 32.16, 232.16], ["M9", 52.16, 232.16], ["M9", 72.16, 232.16], ["M9", 92.16, 232.16], ["M9", 112.16, 232.16], ["M9", 132.16, 232.16], ["M9", 152.16, 232.16], ["M9", 172.16, 232.16], ["M9", 192.16, 232.16], ["M9", 212.16, 232.16], ["M9", 232.16, 232.16], ["M9", 252.16, 232.16], ["M9", 272.16, 232.16],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_noc_n", "rst_reg_n"]
modes = ["func"]
reason = "each domain's reset pin enters only a two-flop synchronizer, so the reset is asserted and released on its clock"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_noc_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets steady around every shift and capture pulse"

[[crossing]]
scheme = "synchroniser"
from = ["u_sbfifo.wr_gray", "u_sbfifo.rd_gray", "u_sbfifo.wr_state[0]", "u_sbfifo.rd_request", "u_sbfifo.rd_ack", "u_regs.request", "u_regs.u_request_sync.stage[1]", "u_regs.dsp_state[2]"]
reason = "the soft-bit FIFO's Gray pointers and reset handshake, and the register port's request, echo and done levels, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sbfifo.mem"]
to = ["u_sbfifo.rd_data", "u_sbfifo.rd_first"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata"]
to = ["u_regs.reg_rdata"]
reason = "read data is held in clk_dsp while done is high and taken in clk_reg after done passes its synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_we", "reg_addr", "reg_wdata"]
to = ["u_regs.cmd_we", "u_regs.cmd_addr", "u_regs.cmd_wdata"]
reason = "the requester holds the write flag, address and data from reg_req until reg_ack, and clk_dsp samples them after the request passes its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_regs.test_ctrl"]
to = ["u_occ_dsp.pulse_gate", "u_occ_noc.pulse_gate"]
reason = "the capture-enable bits are shifted in before a pattern's capture and held through it, and neither controller pulses in functional mode"
