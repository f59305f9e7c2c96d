rtl/ofdm_pkg.sv
rtl/ofdm_sync.sv
rtl/ofdm_testmux.sv
rtl/ofdm_rstsync.sv
rtl/ofdm_passthru.sv
rtl/ofdm_clkmux.sv
tests/unit/infra/clocking_tb.sv
