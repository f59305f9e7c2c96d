include = "signoff/chennai_ofdm.limits.toml"
design = "design.json"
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

# The frames run plays two frames (216,165 lines, 27.7 million clk_dsp cycles), far longer than the main bench's runs.
# Two faults need a second frame: a header's frame field taken from the other tuner, because both tuners count
# frame 0 from their first lock, and a bit of the drift rate step, which only a phase-reference result in tracking uses.
[[extra_bench]]
top = "chennai_ofdm_tb"
files = [
  "tb/ofdm_tb_clocks.sv",
  "tb/ofdm_tb_regport.sv",
  "tb/ofdm_tb_samples.sv",
  "tb/ofdm_tb_link.sv",
  "tb/ofdm_tb_scoreboard.sv",
  "tb/ofdm_tb_passthru.sv",
  "tb/chennai_ofdm_tb.sv",
]
plusargs = ["+test=frames"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The neighbours' pin orders stand committed in doc/handoff, and make views writes them again from the final database.
[[rebuilt]]
committed = "doc/handoff/west_pins.csv"
built = "build/views/handoff/west_pins.csv"

[[rebuilt]]
committed = "doc/handoff/east_pins.csv"
built = "build/views/handoff/east_pins.csv"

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
