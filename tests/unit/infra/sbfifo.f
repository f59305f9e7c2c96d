rtl/ofdm_pkg.sv
rtl/ofdm_sync.sv
rtl/ofdm_sbfifo.sv
tests/unit/infra/sbfifo_probe.sv
tests/unit/infra/sbfifo_tb.sv
