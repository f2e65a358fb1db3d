{
  "top": "pwc_epoch",
  "files": [
    "rtl/pwc_pkg.sv",
    "rtl/pwc_clock_gate.sv",
    "rtl/pwc_epoch.sv",
    "rtl/pwc_epoch_count.sv",
    "rtl/pwc_epoch_errors.sv",
    "rtl/pwc_epoch_flush.sv",
    "rtl/pwc_epoch_ids.sv",
    "rtl/pwc_epoch_order.sv",
    "rtl/pwc_epoch_outbuf.sv",
    "rtl/pwc_epoch_pending.sv",
    "rtl/pwc_epoch_queue.sv",
    "rtl/pwc_epoch_skid.sv",
    "rtl/pwc_ram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pwc_tb",
    "files": [
      "rtl/pwc.sv",
      "rtl/pwc_bank.sv",
      "rtl/pwc_bank_cand_queue.sv",
      "rtl/pwc_bank_drain_pick.sv",
      "rtl/pwc_bank_find_first.sv",
      "rtl/pwc_bank_inflight.sv",
      "rtl/pwc_bank_input_queue.sv",
      "rtl/pwc_bank_line_state.sv",
      "rtl/pwc_bank_write_pipe.sv",
      "rtl/pwc_counter.sv",
      "rtl/pwc_drain.sv",
      "rtl/pwc_fifo.sv",
      "rtl/pwc_ingress.sv",
      "rtl/pwc_out_buffer.sv",
      "rtl/pwc_ram_32x46.sv",
      "rtl/pwc_regs.sv",
      "rtl/pwc_reset_sync.sv",
      "rtl/pwc_ring_node.sv",
      "rtl/pwc_send_queue.sv",
      "rtl/pwc_skid_buffer.sv",
      "rtl/pwc_sync.sv",
      "tb/pwc_ref_model.sv",
      "tb/pwc_tb_axi.sv",
      "tb/pwc_tb_ring.sv",
      "tb/pwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_epoch",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=flush_latency +seed=1",
      "+test=handshake +seed=1",
      "+test=ordering +seed=1",
      "+test=hammer +seed=1",
      "+test=errors +seed=1",
      "+test=epochs +seed=1",
      "+test=short_epochs +seed=1",
      "+test=registers +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pwc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pwc_epoch.tcl",
    "sdc": [
      "constraints/pwc_epoch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
