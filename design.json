{
  "top": "tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce.sv",
    "rtl/tce_addr_gen.sv",
    "rtl/tce_align_xbar.sv",
    "rtl/tce_async_fifo.sv",
    "rtl/tce_cell_score.sv",
    "rtl/tce_compare_lane.sv",
    "rtl/tce_config_regs.sv",
    "rtl/tce_delay_line.sv",
    "rtl/tce_divider.sv",
    "rtl/tce_fit_accum.sv",
    "rtl/tce_fit_solver.sv",
    "rtl/tce_output_packer.sv",
    "rtl/tce_packet_parser.sv",
    "rtl/tce_phase_tracker.sv",
    "rtl/tce_resample_lane.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_stream_in.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_template_loader.sv",
    "rtl/kit/sky130hd/tce_clock_gate.sv",
    "rtl/kit/sky130hd/tce_clock_mux.sv",
    "rtl/kit/sky130hd/tce_template_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_pix",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity +case=loop",
      "+test=gaps +case=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_pix",
      "+test=reset_core",
      "+test=edges",
      "+test=malformed",
      "+test=fit",
      "+test=registers",
      "+test=loop",
      "+test=template_cell"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tce_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpx_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computational Requirements for Media Signal Processing"
    ]
  }
}
