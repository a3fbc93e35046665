{
  "top": "raintree_chip",
  "files": [
    "rtl/rt_arq.sv",
    "rtl/rt_arq_rx.sv",
    "rtl/rt_arq_tx.sv",
    "rtl/rt_buf_rmux.sv",
    "rtl/rt_buf_wmux.sv",
    "rtl/rt_clock_gate.sv",
    "rtl/rt_clock_mux.sv",
    "rtl/rt_clocks.sv",
    "rtl/rt_crc32.sv",
    "rtl/rt_echo.sv",
    "rtl/rt_fft.sv",
    "rtl/rt_fft_butterfly.sv",
    "rtl/rt_fft_port.sv",
    "rtl/rt_fft_sequence.sv",
    "rtl/rt_fft_twiddle.sv",
    "rtl/rt_line.sv",
    "rtl/rt_mbist.sv",
    "rtl/rt_ram_1p1024x64.sv",
    "rtl/rt_ram_1p256x64.sv",
    "rtl/rt_ram_2p512x32.sv",
    "rtl/rt_scan_port.sv",
    "rtl/rt_spi.sv",
    "rtl/rt_spi_shifter.sv",
    "rtl/rt_sync.sv",
    "rtl/rt_tap.sv",
    "rtl/rt_tone.sv",
    "rtl/rt_tone_gain.sv",
    "rtl/rt_tone_mac.sv",
    "rtl/rt_tone_rx.sv",
    "rtl/rt_tone_sine.sv",
    "rtl/rt_tone_track.sv",
    "rtl/rt_tone_tx.sv",
    "rtl/raintree_core.sv",
    "rtl/raintree_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raintree_tb",
    "files": [
      "tb/raintree_tb_pkg.sv",
      "tb/raintree_spi_host.sv",
      "tb/raintree_tap_host.sv",
      "tb/raintree_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=drift",
      "+test=registers+tap+mbist",
      "+test=latestart+trainstep",
      "+test=strongtone+silence",
      "+test=ctrlstop",
      "+test=shortlimit",
      "+test=rejoin",
      {
        "name": "test=maplost+echostart",
        "plusargs": "+test=maplost+echostart +echostart_phase=0,400"
      },
      "+test=fullload",
      "+test=farphase+ownecho"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raintree/link.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/raintree_func.sdc"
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
