{
  "top": "mpa",
  "files": [
    "rtl/mpa_pkg.sv",
    "rtl/mpa_clock_gate.sv",
    "rtl/mpa_clock_mux.sv",
    "rtl/mpa_sync.sv",
    "rtl/mpa_reset_sync.sv",
    "rtl/mpa_clocks.sv",
    "rtl/mpa_sram_64x64.sv",
    "rtl/mpa_ingress.sv",
    "rtl/mpa_queue.sv",
    "rtl/mpa_window.sv",
    "rtl/mpa_check.sv",
    "rtl/mpa_shadow.sv",
    "rtl/mpa_inflight.sv",
    "rtl/mpa_arbiter.sv",
    "rtl/mpa_regs.sv",
    "rtl/mpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_arb",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "hclk",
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
    "port": "arb_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "low_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpa_tb",
    "files": [
      "tb/mpa_tb_pkg.sv",
      "tb/mpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=reset_arb",
      "+test=reset_port",
      "+test=reset_low",
      "+test=reset_ahb",
      "+test=ordering",
      "+test=hazards",
      "+test=credits",
      "+test=inflight",
      "+test=registers",
      "+test=aging"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mpa_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Optimization on Multi-core Shared DDR Controller Based on Network Processor",
      "Configurable memory controller architecture and service continuity for external memory access in NoC-based integrated multiprocessor systems"
    ]
  }
}