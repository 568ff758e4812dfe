{
  "top": "dcmp_lane",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/lane_bit_reader.sv",
    "rtl/lane_block_switch.sv",
    "rtl/lane_cmd_fifo.sv",
    "rtl/lane_copy_engine.sv",
    "rtl/lane_copy_history.sv",
    "rtl/lane_copy_window_buffer.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_dict_port.sv",
    "rtl/lane_distance_decode.sv",
    "rtl/lane_literal_context.sv",
    "rtl/lane_sram_256x64.sv",
    "rtl/lane_table.sv",
    "rtl/dcmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "rtl/dcmp_dict_arbiter.sv",
      "rtl/dcmp_dispatch.sv",
      "rtl/dcmp_ingress.sv",
      "rtl/dcmp_lane_ports.sv",
      "rtl/dcmp_out_merge.sv",
      "rtl/dcmp_out_packer.sv",
      "rtl/dcmp_parser.sv",
      "rtl/dcmp_parser_bit_window.sv",
      "rtl/dcmp_parser_code_builder.sv",
      "rtl/dcmp_parser_context_map.sv",
      "rtl/dcmp_parser_length_loop.sv",
      "rtl/dcmp_parser_row_store.sv",
      "rtl/dcmp_regs.sv",
      "rtl/dcmp_reset_sync.sv",
      "rtl/dcmp_ring_reader.sv",
      "rtl/dcmp_secded_decode.sv",
      "rtl/dcmp_secded_encode.sv",
      "rtl/dcmp_sram_2048x39.sv",
      "rtl/dcmp_sram_256x128.sv",
      "rtl/dcmp_stage_ring.sv",
      "rtl/dcmp_sync_cell.sv",
      "rtl/dcmp_top.sv",
      "rtl/dcmp_window_bay.sv",
      "tb/tb_dict_unit.sv",
      "tb/tb_lite_master.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=backpressure",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_lite",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=ecc",
      "+test=registers",
      "+test=dict_reset",
      "+test=ring_order",
      "+test=ring_ends",
      "+test=review_cases"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/brotli_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/dcmp_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 7932, Brotli Compressed Data Format"
    ]
  }
}