{
  "top": "chiniot_lse",
  "files": [
    "rtl/lse_pkg.sv",
    "rtl/lse_ram_256x128.sv",
    "rtl/lse_ram_256x64.sv",
    "rtl/lse_ram_1r1w_128x64.sv",
    "rtl/lse_clock_gate.sv",
    "rtl/lse_reset_sync.sv",
    "rtl/lse_sync.sv",
    "rtl/lse_lum_in.sv",
    "rtl/lse_detector.sv",
    "rtl/lse_solver.sv",
    "rtl/lse_divider.sv",
    "rtl/lse_allocator.sv",
    "rtl/lse_out_fifo.sv",
    "rtl/lse_pixel_gen.sv",
    "rtl/lse_tile_setup.sv",
    "rtl/lse_render_control.sv",
    "rtl/lse_render_front.sv",
    "rtl/lse_renderer.sv",
    "rtl/lse_color.sv",
    "rtl/lse_reg_port.sv",
    "rtl/lse_regbank.sv",
    "rtl/lse_frame_ctrl.sv",
    "rtl/chiniot_lse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lse_tb",
    "files": [
      "tb/lse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.800",
      "+test=full_list +period_ns=0.800",
      "+test=no_clusters +period_ns=0.800",
      "+test=budget_edges +period_ns=0.800",
      "+test=backpressure +seed=3 +period_ns=0.800",
      "+test=registers +seed=5 +period_ns=0.800",
      "+test=registers +seed=23 +verilator+rand+reset+2 +period_ns=0.800",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +period_ns=0.800",
      "+test=reset_sweep +seed=29 +period_ns=0.800",
      "+test=reset_traffic +seed=11 +verilator+rand+reset+2 +period_ns=0.800",
      "+test=banks +seed=13 +period_ns=0.800",
      "+test=commits +seed=17 +period_ns=0.800"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chiniot_lse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_gpix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
