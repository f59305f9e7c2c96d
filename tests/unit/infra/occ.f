rtl/ofdm_sync.sv
rtl/ofdm_icg.sv
rtl/ofdm_clkmux.sv
rtl/ofdm_occ.sv
tests/unit/infra/occ_tb.sv
