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

[files]
synth = "build/repair/1_synth.v"
def = "build/repair/final.def"
gds = "build/repair/final.gds"

# The repairs are made on release 1.2's routed database, and everything but the changed logic stays as it was.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Removed: 458 cells of the cones that the repairs rebuilt (written by eco/repair/frozen.py)
  "_060728_", "_060748_", "_060798_", "_061474_", "_061511_", "_061569_", "_061795_", "_061800_",
  "_061806_", "_061808_", "_063011_", "_071494_", "_071517_", "_071542_", "_071764_", "_072126_",
  "_072152_", "_072154_", "_072155_", "_072376_", "_072443_", "_072507_", "_072593_", "_072606_",
  "_072607_", "_072617_", "_072618_", "_072619_", "_072622_", "_072623_", "_072624_", "_072625_",
  "_072653_", "_072654_", "_072655_", "_072658_", "_072659_", "_072661_", "_072662_", "_072665_",
  "_072667_", "_072668_", "_072669_", "_072672_", "_072680_", "_072712_", "_072713_", "_072714_",
  "_072716_", "_072728_", "_072729_", "_072730_", "_072731_", "_072732_", "_072733_", "_072736_",
  "_072738_", "_072739_", "_072740_", "_072741_", "_072744_", "_072747_", "_072748_", "_072766_",
  "_072775_", "_072776_", "_072781_", "_072782_", "_072800_", "_072802_", "_073001_", "_073909_",
  "_076806_", "_076807_", "_076808_", "_079181_", "_079256_", "_079323_", "_079337_", "_079341_",
  "_079500_", "_079504_", "_079545_", "_079557_", "_080388_", "_080389_", "_080390_", "_080417_",
  "_080441_", "_080445_", "_080448_", "_080449_", "_080451_", "_080452_", "_080457_", "_080458_",
  "_080471_", "_080478_", "_080479_", "_080480_", "_080481_", "_080482_", "_080483_", "_080485_",
  "_080579_", "_080606_", "_080642_", "_080651_", "_080652_", "_080653_", "_080659_", "_080665_",
  "_080674_", "_080675_", "_080680_", "_080682_", "_080683_", "_080684_", "_080687_", "_080702_",
  "_080703_", "_080987_", "_080988_", "_080990_", "_081036_", "_081038_", "_081045_", "_081046_",
  "_081092_", "_081093_", "_081140_", "_081147_", "_081154_", "_081157_", "_081158_", "_081163_",
  "_081238_", "_081239_", "_081376_", "_081393_", "_081397_", "_081410_", "_082753_", "_082755_",
  "_082757_", "_082759_", "_082761_", "_082763_", "_082801_", "_082803_", "_084953_", "_084969_",
  "_085010_", "_085012_", "_085014_", "_085016_", "_085018_", "_085077_", "_085078_", "_085080_",
  "_085081_", "_085082_", "_085083_", "_085084_", "_085085_", "_085086_", "_085087_", "_085088_",
  "_085089_", "_085090_", "_085091_", "_085092_", "_085093_", "_085241_", "_085356_", "_085383_",
  "_085386_", "_085387_", "_085390_", "_085394_", "_085395_", "_085396_", "_085397_", "_085398_",
  "_085450_", "_085453_", "_085454_", "_085462_", "_085470_", "_085471_", "_085472_", "_085474_",
  "_085477_", "_085478_", "_085502_", "_085524_", "_085525_", "_085542_", "_085544_", "_085545_",
  "_085582_", "_085583_", "_085591_", "_085598_", "_085611_", "_085612_", "_085620_", "_085621_",
  "_085630_", "_085631_", "_085633_", "_085734_", "_085735_", "_085736_", "_085737_", "_085738_",
  "_085739_", "_085740_", "_085741_", "_085747_", "_085748_", "_085749_", "_085750_", "_085751_",
  "_085752_", "_085753_", "_085754_", "_085755_", "_085756_", "_085757_", "_085758_", "_085767_",
  "_085768_", "_085769_", "_085770_", "_085771_", "_085772_", "_085773_", "_085774_", "_085775_",
  "_085776_", "_085777_", "_085779_", "_085780_", "_085781_", "_085783_", "_085815_", "_085833_",
  "_085835_", "_085842_", "_085843_", "_085844_", "_085845_", "_085847_", "_085861_", "_086028_",
  "_086054_", "_086055_", "_086056_", "_086064_", "_086068_", "_086089_", "_086113_", "_086147_",
  "_086148_", "_086149_", "_086164_", "_086165_", "_086200_", "_086222_", "_086272_", "_086300_",
  "_086301_", "_086302_", "_086306_", "_086307_", "_086322_", "_086329_", "_086369_", "_086370_",
  "_086371_", "_086488_", "_087744_", "_087878_", "_088750_", "_088791_", "_088793_", "_088834_",
  "_088835_", "_088836_", "_088917_", "_088925_", "_088932_", "_088933_", "_088961_", "_088963_",
  "_088965_", "_088967_", "_088969_", "_088971_", "_088972_", "_088973_", "_088974_", "_088975_",
  "_089225_", "_089324_", "_089335_", "_089352_", "_089353_", "_089354_", "_089355_", "_089363_",
  "_089365_", "_089367_", "_089369_", "_089371_", "_089373_", "_089374_", "_089375_", "_089400_",
  "_089422_", "_089449_", "_089465_", "_089505_", "_089506_", "_089507_", "_089508_", "_089509_",
  "_089510_", "_089511_", "_089512_", "_089513_", "_089514_", "_089515_", "_089516_", "_089517_",
  "_089518_", "_089582_", "_089587_", "_089589_", "_089590_", "_089591_", "_089592_", "_089593_",
  "_089594_", "_089595_", "_089596_", "_089603_", "_089604_", "_089608_", "_089632_", "_089638_",
  "_089639_", "_089641_", "_089642_", "_089651_", "_089652_", "_089653_", "_089654_", "_089655_",
  "_089657_", "_089658_", "_089659_", "_089662_", "_089665_", "_089668_", "_089672_", "_089674_",
  "_089678_", "_089685_", "_089708_", "_089709_", "_089716_", "_089717_", "_089719_", "_089725_",
  "_089726_", "_089727_", "_089778_", "_089779_", "_089789_", "_089810_", "_089811_", "_089819_",
  "_089820_", "_089821_", "_089822_", "_089823_", "_089824_", "_089825_", "_089826_", "_089856_",
  "_089861_", "_089862_", "_089863_", "_089864_", "_089865_", "_089866_", "_090380_", "_090381_",
  "_090382_", "_090383_", "_090384_", "_090385_", "_090386_", "_090387_", "_090496_", "_091243_",
  "_091247_", "_091260_", "_091263_", "_091267_", "_091287_", "_091288_", "_091289_", "_091290_",
  "_091291_", "_091390_", "_091794_", "_091795_", "_091817_", "_091818_", "_092281_", "_092299_",
  "_092300_", "_092309_", "_092310_", "_092595_", "_092596_", "_092597_", "_092788_", "_092789_",
  "rebuffer2909", "rebuffer3475", "rebuffer3705", "rebuffer3706", "rebuffer3752", "rebuffer3915", "remap8213", "remap8534",
  "remap8560", "remap8590", "remap8659", "remap8660", "remap8690", "remap8732", "remap8734", "remap8737",
  "remap8740", "remap8744", "remap8746", "remap9893", "remap9924", "remap9938", "remap9959", "remap9960",
  "remap9969", "remap9970",
  # Given another master under the same name by the netlist step, and legalized again
  "_085079_", "_085600_", "_085632_",
]
reason = "the repairs rebuild the cones of the twiddle port's serve term, the loop controller's queue, the front end's delay-line write and the four stream controllers' search, failure count, frequency word and frame status, so the netlist step removes the old cones' cells and gives three start cells another master, which are legalized again; no flop is added or removed"

# Size of the change, bounded from the repair stage's first complete run with some room for the router's choices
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
