{
  "top": "bayard_bf",
  "files": [
    "build/eco_src/rtl/bayard_pkg.sv",
    "build/eco_src/rtl/accum_bank.sv",
    "build/eco_src/rtl/bayard_bf.sv",
    "build/eco_src/rtl/beam_core.sv",
    "build/eco_src/rtl/beam_lane.sv",
    "build/eco_src/rtl/bit_sync.sv",
    "build/eco_src/rtl/clock_gate.sv",
    "build/eco_src/rtl/clock_mux.sv",
    "build/eco_src/rtl/clock_reset.sv",
    "build/eco_src/rtl/control_fifo.sv",
    "build/eco_src/rtl/distance_pipe.sv",
    "build/eco_src/rtl/element_buffer.sv",
    "build/eco_src/rtl/element_terms.sv",
    "build/eco_src/rtl/emission.sv",
    "build/eco_src/rtl/fe_parser.sv",
    "build/eco_src/rtl/fifo_reset_bridge.sv",
    "build/eco_src/rtl/gated_register.sv",
    "build/eco_src/rtl/geometry.sv",
    "build/eco_src/rtl/gray_sync.sv",
    "build/eco_src/rtl/host_port.sv",
    "build/eco_src/rtl/idle_control.sv",
    "build/eco_src/rtl/isqrt_pipe.sv",
    "build/eco_src/rtl/output_fifo.sv",
    "build/eco_src/rtl/reset_sync.sv",
    "build/eco_src/rtl/sequencer.sv",
    "build/eco_src/rtl/sine_table.sv",
    "build/eco_src/rtl/sram_1p_2048x64.sv",
    "build/eco_src/rtl/sram_2p_512x32.sv",
    "build/eco_src/rtl/tx_distance.sv",
    "build/eco_src/rtl/window.sv"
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
      "build/eco_src/tb/axis_check.sv",
      "build/eco_src/tb/bayard_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_src/tests/cases"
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
  "model": "build/eco_src/model/bayard_model.py",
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
