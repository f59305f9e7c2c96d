include = "signoff/chennai_ofdm.limits.toml"
name = "chennai_ofdm_eco"
design = "build/eco/design.json"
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
synth = "build/eco/1_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The change is made on release 1.1's routed database, and everything but the changed logic stays as it was.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Removed: release 1.1's round and limit of the real and the imaginary sum, replaced by the shifting quantizer
  "_057085_", "_057086_", "_057087_", "_057088_", "_057089_", "_057090_", "_057091_", "_057092_", "_057093_", "_057094_", "_057095_", "_057096_", "_057097_", "_057098_", "_057100_",
  "_058095_", "_058096_", "_058097_", "_058098_", "_058099_", "_058100_", "_058101_", "_058102_", "_058103_", "_058104_", "_058105_", "_058106_", "_058107_", "_058108_", "_058110_",
  # Removed: the read-back multiplexer of u_regs.hold_rdata bits 0 to 2, 5 and 6, rebuilt for SOFT_SCALE and the new ID
  "_054992_", "_054993_", "_071377_", "_072254_", "_072255_", "_072260_", "_072266_", "_072269_", "_072968_", "_075808_", "_075811_",
  # Removed: the header multiplexer of u_readout.sbf_wdata bits 4 to 6, which now carry the packet's scale
  "_080837_", "_080838_", "_080839_",
  # Added flops: the SOFT_SCALE fields of both tuners
  "u_regs.scale0_value[0]$_SDFFE_PP0P_", "u_regs.scale0_value[1]$_SDFFE_PP0P_", "u_regs.scale0_value[2]$_SDFFE_PP0P_", "u_regs.scale1_value[0]$_SDFFE_PP0P_", "u_regs.scale1_value[1]$_SDFFE_PP0P_", "u_regs.scale1_value[2]$_SDFFE_PP0P_",
  # Added flops: the scale that each packet takes as it starts
  "u_demap.u_readout.packet_scale[0]$_SDFFE_PP0P_", "u_demap.u_readout.packet_scale[1]$_SDFFE_PP0P_", "u_demap.u_readout.packet_scale[2]$_SDFFE_PP0P_",
  # Added flops: the three low bits of each antenna sum, unread at release 1.1's fixed scale and read by the finer ones
  "u_demap.u_readout.sum_re[0]$_DFFE_PP_", "u_demap.u_readout.sum_re[1]$_DFFE_PP_", "u_demap.u_readout.sum_re[2]$_DFFE_PP_", "u_demap.u_readout.sum_im[0]$_DFFE_PP_", "u_demap.u_readout.sum_im[1]$_DFFE_PP_", "u_demap.u_readout.sum_im[2]$_DFFE_PP_",
]
reason = "the soft-bit scale change removes the quantizer, header and read-back logic that it replaces (44 cells) and adds fifteen flops: the two scale fields, the packet's scale and the three low bits of each antenna sum that the finer scales now read"

# Size of the change, bounded from the synthesized netlists before the first ECO run (runs/eco_signoff.rst)
[[goal]]
figure = "cells_added"
max = 1340

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_resized"
max = 500

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 3000

# The neighbours' pin orders stand committed in doc/handoff, and make views writes them again from the ECO's routed database.
[[rebuilt]]
committed = "doc/handoff/west_pins.csv"
built = "build/eco/views/handoff/west_pins.csv"

[[rebuilt]]
committed = "doc/handoff/east_pins.csv"
built = "build/eco/views/handoff/east_pins.csv"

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
