{
  "top": "rtmr",
  "files": [
    "build/eco/src/rtl/rtmr_pkg.sv",
    "build/eco/src/rtl/rtmr_sync.sv",
    "build/eco/src/rtl/rtmr_reset_sync.sv",
    "build/eco/src/rtl/rtmr_clock_gate.sv",
    "build/eco/src/rtl/rtmr_sram_2p.sv",
    "build/eco/src/rtl/rtmr_rx_capture.sv",
    "build/eco/src/rtl/rtmr_trit_decode.sv",
    "build/eco/src/rtl/rtmr_rx_fifo.sv",
    "build/eco/src/rtl/rtmr_block_align.sv",
    "build/eco/src/rtl/rtmr_fec_syndrome.sv",
    "build/eco/src/rtl/rtmr_fec_solver.sv",
    "build/eco/src/rtl/rtmr_fec_correct.sv",
    "build/eco/src/rtl/rtmr_corr_buffer.sv",
    "build/eco/src/rtl/rtmr_crc_check.sv",
    "build/eco/src/rtl/rtmr_deskew.sv",
    "build/eco/src/rtl/rtmr_rs_encode.sv",
    "build/eco/src/rtl/rtmr_tx_gearbox.sv",
    "build/eco/src/rtl/rtmr_trit_encode.sv",
    "build/eco/src/rtl/rtmr_tx_port.sv",
    "build/eco/src/rtl/rtmr_lane.sv",
    "build/eco/src/rtl/rtmr_deskew_ctrl.sv",
    "build/eco/src/rtl/rtmr_axi_slave.sv",
    "build/eco/src/rtl/rtmr_regs.sv",
    "build/eco/src/rtl/rtmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.1875,
      "target_ns": 2.1875
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.1875,
      "target_ns": 2.1875
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.1875,
      "target_ns": 2.1875
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.1875,
      "target_ns": 2.1875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "build/eco/src/tb/rtmr_tb_model.sv",
      "build/eco/src/tb/rtmr_tb_traffic.sv",
      "build/eco/src/tb/rtmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=resets",
      "+test=lanemap",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=txskew",
      "+test=registers",
      "+test=lineerrors",
      "+test=locked",
      "+test=realign",
      "+test=events"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtmr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
