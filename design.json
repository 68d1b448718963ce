{
  "top": "mica_ssc",
  "files": [
    "rtl/ssc_apb_interface.sv",
    "rtl/ssc_carrier_table.sv",
    "rtl/ssc_channel_state.sv",
    "rtl/ssc_clock_gate.sv",
    "rtl/ssc_code_generator.sv",
    "rtl/ssc_correlator.sv",
    "rtl/ssc_delay_buffer.sv",
    "rtl/ssc_gain_update.sv",
    "rtl/ssc_jump_ahead.sv",
    "rtl/ssc_lane.sv",
    "rtl/ssc_lane_clock_control.sv",
    "rtl/ssc_lane_column.sv",
    "rtl/ssc_lane_sum.sv",
    "rtl/ssc_mem_sp256x32.sv",
    "rtl/ssc_mem_tp64x64.sv",
    "rtl/ssc_output.sv",
    "rtl/ssc_register_read.sv",
    "rtl/ssc_registers.sv",
    "rtl/ssc_replica.sv",
    "rtl/ssc_reset_sync.sv",
    "rtl/ssc_sample_input.sv",
    "rtl/ssc_stage_input.sv",
    "rtl/ssc_staging.sv",
    "rtl/ssc_sync.sv",
    "rtl/ssc_unit_delay.sv",
    "rtl/ssc_visit_control.sv",
    "rtl/ssc_visit_datapath.sv",
    "rtl/mica_ssc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9546,
      "target_ns": 0.9546
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssc_tb",
    "files": [
      "tb/ssc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=lateness",
      "+test=pending",
      "+test=resets",
      "+test=gating",
      "+test=codes",
      "+test=signs",
      "+test=first_block",
      "+test=saturation",
      "+test=gain_write",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mica_ssc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_residual",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power Asynchronous GPS Baseband Processor, section II"
    ]
  }
}