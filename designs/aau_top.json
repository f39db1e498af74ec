{
  "top": "aau_top",
  "files": [
    "rtl/aau_slice_pkg.sv",
    "rtl/aau_top_pkg.sv",
    "build/eco/rtl/aau_slice.sv",
    "rtl/aau_slice_input_buffer.sv",
    "rtl/aau_mshr_table.sv",
    "rtl/aau_int_unit.sv",
    "rtl/aau_fp_compare.sv",
    "rtl/aau_fp_add.sv",
    "rtl/aau_reservation_lists.sv",
    "rtl/aau_reservation_walker.sv",
    "rtl/aau_writeback_buffer.sv",
    "rtl/aau_slice_result_queue.sv",
    "rtl/aau_ram_128x64.sv",
    "rtl/aau_clock_gate.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/aau_top.sv",
    "rtl/aau_reset_sync.sv",
    "rtl/aau_sync.sv",
    "rtl/aau_link.sv",
    "rtl/aau_ingress.sv",
    "rtl/aau_decode.sv",
    "rtl/aau_order.sv",
    "rtl/aau_dispatch.sv",
    "rtl/aau_request_queue.sv",
    "rtl/aau_append.sv",
    "rtl/aau_append_held.sv",
    "rtl/aau_core_regs.sv",
    "rtl/aau_egress.sv",
    "rtl/aau_return_buffer.sv",
    "rtl/aau_result_queue.sv",
    "rtl/aau_egress_packer.sv",
    "rtl/aau_ahb_slave.sv",
    "rtl/aau_reg_bridge.sv",
    "rtl/aau_feedthrough.sv",
    "rtl/aau_ft_station.sv",
    "rtl/aau_ram_64x64.sv",
    "rtl/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aau_tb",
    "files": [
      "tb/aau_tb_pkg.sv",
      "tb/aau_tb_scoreboard.sv",
      "tb/aau_tb_adapter.sv",
      "tb/aau_tb_l2.sv",
      "tb/aau_tb_ahb_master.sv",
      "tb/aau_tb_feedthrough.sv",
      "tb/aau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/operations.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=resets",
      "+test=ahb",
      "+test=forwarding",
      "+test=feedthrough",
      "+test=fp_cas",
      "+test=conflicts",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aau_model.py",
  "macros": [
    "aau_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/aau_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
