{
  "top": "brx",
  "files": [
    "release/2.1/rtl/brx.v",
    "release/2.1/rtl/brx_8b10b_decode.v",
    "release/2.1/rtl/brx_async_fifo.v",
    "release/2.1/rtl/brx_chien_forney.v",
    "release/2.1/rtl/brx_clock_control.v",
    "release/2.1/rtl/brx_clock_gate.v",
    "release/2.1/rtl/brx_comma_align.v",
    "release/2.1/rtl/brx_counter.v",
    "release/2.1/rtl/brx_crc32.v",
    "release/2.1/rtl/brx_decoder.v",
    "release/2.1/rtl/brx_decoder_fifo.v",
    "release/2.1/rtl/brx_error_queue.v",
    "release/2.1/rtl/brx_gf_inv.v",
    "release/2.1/rtl/brx_gf_mul.v",
    "release/2.1/rtl/brx_key_equation.v",
    "release/2.1/rtl/brx_lane_framer.v",
    "release/2.1/rtl/brx_lane_frontend.v",
    "release/2.1/rtl/brx_lane_queue.v",
    "release/2.1/rtl/brx_output_aligner.v",
    "release/2.1/rtl/brx_output_stage.v",
    "release/2.1/rtl/brx_port_buffer.v",
    "release/2.1/rtl/brx_register_bank.v",
    "release/2.1/rtl/brx_register_counters.v",
    "release/2.1/rtl/brx_register_port.v",
    "release/2.1/rtl/brx_report_fcs.v",
    "release/2.1/rtl/brx_report_parser.v",
    "release/2.1/rtl/brx_report_queue.v",
    "release/2.1/rtl/brx_reset_sync.v",
    "release/2.1/rtl/brx_rs_alpha_mul.v",
    "release/2.1/rtl/brx_rs_buffer.v",
    "release/2.1/rtl/brx_rs_composite_mul.v",
    "release/2.1/rtl/brx_rs_from_composite.v",
    "release/2.1/rtl/brx_rs_stream_scale.v",
    "release/2.1/rtl/brx_rs_to_composite.v",
    "release/2.1/rtl/brx_scheduler.v",
    "release/2.1/rtl/brx_sram_2p.v",
    "release/2.1/rtl/brx_sync.v",
    "release/2.1/rtl/brx_syndrome.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.99,
      "target_ns": 9.99
    },
    {
      "port": "rx_clk0",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "release/2.1/tb/brx_tb_codec.sv",
      "release/2.1/tb/brx_tb_frames.sv",
      "release/2.1/tb/brx_tb_board.sv",
      "release/2.1/tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=single",
      "+test=errors",
      "+test=los",
      "+test=backpressure",
      "+test=report",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_reg",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_g100.mk",
    "sdc": [
      "constraints/brx_g100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoder_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
