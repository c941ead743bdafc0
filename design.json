{
  "top": "bayard_bf",
  "files": [
    "rtl/bayard_pkg.sv",
    "rtl/accum_bank.sv",
    "rtl/bayard_bf.sv",
    "rtl/beam_core.sv",
    "rtl/beam_lane.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/control_fifo.sv",
    "rtl/distance_pipe.sv",
    "rtl/element_buffer.sv",
    "rtl/element_terms.sv",
    "rtl/emission.sv",
    "rtl/fe_parser.sv",
    "rtl/fifo_reset_bridge.sv",
    "rtl/gated_register.sv",
    "rtl/geometry.sv",
    "rtl/gray_sync.sv",
    "rtl/host_port.sv",
    "rtl/idle_control.sv",
    "rtl/isqrt_pipe.sv",
    "rtl/output_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sine_table.sv",
    "rtl/sram_1p_2048x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/tx_distance.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "fe_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "host_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bayard_tb",
    "files": [
      "tb/axis_check.sv",
      "tb/bayard_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=handshake +seed=2",
      "+test=accept +seed=3",
      "+test=errors +seed=4",
      "+test=edges +seed=5",
      "+test=stall +seed=6",
      "+test=fe_full +seed=7",
      "+test=core_reset_emit +seed=8",
      "+test=resets +seed=9",
      "+test=zero_tail +seed=10",
      "+test=degenerate +seed=11",
      "+test=core_reset_idle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bayard_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bayard_bf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_cells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
