{
  "top": "rrc",
  "files": [
    "rtl/rrc_pkg.sv",
    "rtl/rrc_ahb_regs.sv",
    "rtl/rrc_async_fifo.sv",
    "rtl/rrc_capture.sv",
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_counters.sv",
    "rtl/rrc_crc16_beat.sv",
    "rtl/rrc_crc32_slot.sv",
    "rtl/rrc_event_merge.sv",
    "rtl/rrc_event_unit.sv",
    "rtl/rrc_flit_parser.sv",
    "rtl/rrc_log.sv",
    "rtl/rrc_loss_record.sv",
    "rtl/rrc_reg_bridge.sv",
    "rtl/rrc_req_queue.sv",
    "rtl/rrc_req_table.sv",
    "rtl/rrc_shadow_table.sv",
    "rtl/rrc_sram_256x64.sv",
    "rtl/rrc_sram_64x256.sv",
    "rtl/rrc_sync.sv",
    "rtl/rrc_tracker.sv",
    "rtl/rrc_write_buffer.sv",
    "rtl/rrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_m2s",
      "period_ns": 1.0,
      "target_ns": 0.98
    },
    {
      "port": "fclk_s2m",
      "period_ns": 1.0,
      "target_ns": 0.98
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "m2s_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "s2m_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rrc_tb",
    "files": [
      "tb/rrc_tb_pkg.sv",
      "tb/rrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=saturation",
      "+test=errors",
      "+test=races",
      "+test=resets",
      "+test=hresetn",
      "+test=offset",
      "+test=registers",
      "+test=backpressure",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}