tb/models/fakeram7_2048x39.sv
rtl/ofdm_sram_2048x39.sv
rtl/ofdm_capture.sv
tests/unit/sync/tb_capture.sv
