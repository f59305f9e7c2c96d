rtl/ofdm_pkg.sv
rtl/ofdm_sram_256x256.sv
rtl/ofdm_sram_256x32.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_256x32.sv
rtl/ofdm_fft_clip.sv
rtl/ofdm_fft_half.sv
rtl/ofdm_fft_booth.sv
rtl/ofdm_fft_rows.sv
rtl/ofdm_fft_cmul.sv
rtl/ofdm_fft_twiddle.sv
rtl/ofdm_fft_butterfly.sv
rtl/ofdm_fft_queue.sv
rtl/ofdm_fft_address.sv
rtl/ofdm_fft_gather.sv
rtl/ofdm_fft.sv
tests/unit/fft/tb_ofdm_fft.sv
