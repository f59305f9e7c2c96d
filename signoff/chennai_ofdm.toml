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
def = "build/flow/final.def"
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

# The specification feeds each supply at the block's pins on its M9 stripes, which is where sign-off feeds a block without sources.
[power]
mode = "func"
workload = "test=workload"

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
