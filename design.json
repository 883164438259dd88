{
  "top": "batten_sqm",
  "files": [
    "rtl/sqm_async_fifo.v",
    "rtl/sqm_clock_gate.v",
    "rtl/sqm_code_nco.v",
    "rtl/sqm_command_decoder.v",
    "rtl/sqm_control.v",
    "rtl/sqm_dump_sequencer.v",
    "rtl/sqm_eye.v",
    "rtl/sqm_eye_lane.v",
    "rtl/sqm_fft_sequencer.v",
    "rtl/sqm_fold.v",
    "rtl/sqm_hann_table.v",
    "rtl/sqm_input.v",
    "rtl/sqm_multiplier.v",
    "rtl/sqm_packet.v",
    "rtl/sqm_packet_receive.v",
    "rtl/sqm_packet_transmit.v",
    "rtl/sqm_register_file.v",
    "rtl/sqm_reset_sync.v",
    "rtl/sqm_sine_table.v",
    "rtl/sqm_snapshot.v",
    "rtl/sqm_sram_1p512.v",
    "rtl/sqm_sram_2p.v",
    "rtl/sqm_sync.v",
    "rtl/sqm_transform.v",
    "rtl/sqm_twiddle_table.v",
    "rtl/sqm_welch.v",
    "rtl/sqm_wipeoff.v",
    "rtl/batten_sqm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqm_tb",
    "files": [
      "tb/sqm_axis_check.sv",
      "tb/sqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_counter",
      "+test=idle",
      "+test=fold_nco",
      "+test=stop_cases",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=resets_together",
      "+test=dump_start",
      "+test=saturation",
      "+test=packets",
      "+test=clipped"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
