{
  "top": "chennai_ofdm",
  "files": [
    "rtl/ofdm_pkg.sv",
    "rtl/ofdm_capture.sv",
    "rtl/ofdm_clkmux.sv",
    "rtl/ofdm_demap.sv",
    "rtl/ofdm_demap_cmul.sv",
    "rtl/ofdm_demap_fifo.sv",
    "rtl/ofdm_demap_readout.sv",
    "rtl/ofdm_demap_tuner.sv",
    "rtl/ofdm_fft.sv",
    "rtl/ofdm_fft_address.sv",
    "rtl/ofdm_fft_booth.sv",
    "rtl/ofdm_fft_butterfly.sv",
    "rtl/ofdm_fft_clip.sv",
    "rtl/ofdm_fft_cmul.sv",
    "rtl/ofdm_fft_gather.sv",
    "rtl/ofdm_fft_half.sv",
    "rtl/ofdm_fft_queue.sv",
    "rtl/ofdm_fft_rows.sv",
    "rtl/ofdm_fft_twiddle.sv",
    "rtl/ofdm_frontend.sv",
    "rtl/ofdm_frontend_cordic.sv",
    "rtl/ofdm_frontend_corr.sv",
    "rtl/ofdm_frontend_null.sv",
    "rtl/ofdm_icg.sv",
    "rtl/ofdm_loops.sv",
    "rtl/ofdm_loops_step.sv",
    "rtl/ofdm_loops_stream.sv",
    "rtl/ofdm_occ.sv",
    "rtl/ofdm_passthru.sv",
    "rtl/ofdm_phaseref.sv",
    "rtl/ofdm_phaseref_addr.sv",
    "rtl/ofdm_phaseref_corr.sv",
    "rtl/ofdm_phaseref_peak.sv",
    "rtl/ofdm_regs.sv",
    "rtl/ofdm_testmux.sv",
    "rtl/ofdm_rstsync.sv",
    "rtl/ofdm_sbfifo.sv",
    "rtl/ofdm_sram_2048x39.sv",
    "rtl/ofdm_sram_256x128.sv",
    "rtl/ofdm_sram_256x256.sv",
    "rtl/ofdm_sram_256x32.sv",
    "rtl/ofdm_sync.sv",
    "rtl/chennai_ofdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.953674,
      "target_ns": 0.953674
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chennai_ofdm_tb",
    "files": [
      "tb/ofdm_tb_clocks.sv",
      "tb/ofdm_tb_regport.sv",
      "tb/ofdm_tb_samples.sv",
      "tb/ofdm_tb_link.sv",
      "tb/ofdm_tb_scoreboard.sv",
      "tb/ofdm_tb_passthru.sv",
      "tb/chennai_ofdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 300,
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=resets",
      "+test=backpressure",
      "+test=table_collision",
      "+test=antenna",
      "+test=stream_off",
      "+test=tuner_offset",
      "+test=drift",
      "+test=controllers",
      "+test=regmap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
