include = "signoff/chennai_ofdm.limits.toml"
design = "design.json"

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
synth = "build/flow/1_synth.v"
def = "build/flow/7_place.def"
gds = "build/flow/final.gds"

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_noc_n", "rst_reg_n"]
modes = ["func"]
reason = "each domain reset is asserted at its pin and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_noc_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets steady around every shift and capture pulse"

[[crossing]]
scheme = "other"
from = ["scan_en"]
modes = ["capture"]
reason = "scan_en falls a bounded time before the controllers' sixteen-cycle wait ends, and its synchronizer in each controller starts that wait"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "capture"]
reason = "the chains' inputs are read only in shift"
