tb/models/fakeram7_2048x39.sv
rtl/ofdm_sram_2048x39.sv
rtl/ofdm_frontend_cordic.sv
rtl/ofdm_frontend_null.sv
rtl/ofdm_frontend_corr.sv
rtl/ofdm_frontend.sv
rtl/ofdm_capture.sv
rtl/ofdm_loops_step.sv
rtl/ofdm_loops_stream.sv
rtl/ofdm_loops.sv
tests/unit/sync/tb_sync.sv
