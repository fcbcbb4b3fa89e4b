{
  "top": "sge_slice",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_fp_pkg.sv",
    "rtl/sge_acc_loop.sv",
    "rtl/sge_acc_pair.sv",
    "rtl/sge_bf16_mul.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_fp32_add2.sv",
    "rtl/sge_fp32_add_align.sv",
    "rtl/sge_fp32_add_norm.sv",
    "rtl/sge_grad_buffer.sv",
    "rtl/sge_grad_lanes.sv",
    "rtl/sge_outstanding.sv",
    "rtl/sge_owner.sv",
    "rtl/sge_regfile_128x64.sv",
    "rtl/sge_replay.sv",
    "rtl/sge_row_queue.sv",
    "rtl/sge_slice.sv",
    "rtl/sge_slice_ctrl.sv",
    "rtl/sge_sram_128x64.sv",
    "rtl/sge_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_clock_ctrl.sv",
      "rtl/sge_gather_xbar.sv",
      "rtl/sge_issue_ctrl.sv",
      "rtl/sge_load_unit.sv",
      "rtl/sge_regs.sv",
      "rtl/sge_req_xbar.sv",
      "rtl/sge_reset_ctrl.sv",
      "rtl/sge_ring_frame.sv",
      "rtl/sge_ring_handshake_core.sv",
      "rtl/sge_ring_handshake_ring.sv",
      "rtl/sge_ring_node.sv",
      "rtl/sge_router_link.sv",
      "rtl/sge_sync.sv",
      "rtl/sge_top.sv",
      "rtl/sge_top_grad_queue.sv",
      "rtl/sge_unload_unit.sv",
      "rtl/sge_wgrad_link.sv",
      "rtl/sge_xbar_group_queue.sv",
      "tb/sge_model_pkg.sv",
      "tb/sge_tb_pkg.sv",
      "tb/sge_tb_wgrad.sv",
      "tb/sge_tb_router.sv",
      "tb/sge_tb_ring.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=same_column +seed=1",
      "+test=arith +seed=1",
      "+test=backpressure +seed=1",
      "+test=unload +seed=1",
      "+test=ring +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=2"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sge_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macros/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "rtl/macros/fakeram7_128x64.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_slice/config.mk",
    "sdc": [
      "constraints/sge_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
