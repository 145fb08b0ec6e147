{
  "top": "fxc_tile",
  "files": [
    "rtl/fxc_pkg.sv",
    "rtl/fxc_clock_gate.sv",
    "rtl/fxc_fir.sv",
    "rtl/fxc_coef_update.sv",
    "rtl/fxc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fxc_tb",
    "instance": "dut.u_tile_r0_c0",
    "files": [
      "rtl/fxc_pkg.sv",
      "rtl/fxc_sync.sv",
      "rtl/fxc_async_fifo.sv",
      "rtl/fxc_reset.sv",
      "rtl/fxc_slicer.sv",
      "rtl/fxc_sample_input.sv",
      "rtl/fxc_align_fifo.sv",
      "rtl/fxc_final_input.sv",
      "rtl/fxc_output_stage.sv",
      "rtl/fxc_error_unit.sv",
      "rtl/fxc_packet_port.sv",
      "rtl/fxc_parser.sv",
      "rtl/fxc_top.sv",
      "model/fxc_model.sv",
      "tb/fxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=config",
      "+test=small_step,convergence",
      "+test=saturation,step_15",
      "+test=readback",
      "+test=overflow,underflow",
      "+test=packets,step_range",
      "+test=core_reset,reset_pair",
      "+test=core_reset_slow",
      "+test=mgmt_reset",
      "+test=reset_mid_packet,reset_pending_step"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fxc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxc_tile/config.mk",
    "sdc": [
      "constraints/fxc_tile_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "FEXT canceller for twisted-pair transmission, Sections II.C and III",
      "A low-power VLSI design methodology for high bit-rate data communications over UTP channel, Section 3.3"
    ]
  }
}
