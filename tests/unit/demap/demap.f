rtl/ofdm_pkg.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
rtl/ofdm_sram_256x256.sv
rtl/ofdm_sram_256x128.sv
rtl/ofdm_demap_fifo.sv
rtl/ofdm_demap_cmul.sv
rtl/ofdm_demap_tuner.sv
rtl/ofdm_demap_readout.sv
rtl/ofdm_demap.sv
rtl/ofdm_phaseref_addr.sv
rtl/ofdm_phaseref_corr.sv
rtl/ofdm_phaseref_peak.sv
rtl/ofdm_phaseref.sv
tests/unit/demap/tb_demap.sv
