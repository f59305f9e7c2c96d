rtl/ofdm_pkg.sv
rtl/ofdm_sync.sv
rtl/ofdm_regs.sv
tests/unit/infra/regs_tb.sv
