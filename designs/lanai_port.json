{
  "top": "lanai_port",
  "files": [
    "rtl/lanai_clock_gate.v",
    "rtl/lanai_port.v",
    "rtl/lanai_sync.v",
    "rtl/port_crc_fold.v",
    "rtl/port_crc_slice.v",
    "rtl/port_crc_term.v",
    "rtl/port_credit.v",
    "rtl/port_flit_buffer.v",
    "rtl/port_regs.v",
    "rtl/port_rx.v",
    "rtl/port_seq_rx.v",
    "rtl/port_seq_tx.v",
    "rtl/port_tx.v",
    "rtl/port_tx_crc.v",
    "rtl/port_tx_pack.v",
    "rtl/port_tx_unpack.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_half",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "clk_quarter",
      "period_ns": 3.764,
      "target_ns": 3.764
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lanai_slr_tb",
    "instance": "dut.g_port[0].u_port",
    "files": [
      "rtl/lanai_clock_mux.v",
      "rtl/lanai_slr.v",
      "rtl/slr_clock_gen.v",
      "rtl/slr_replay_ram.v",
      "rtl/slr_ring_hub.v",
      "tb/lanai_slr_tb.sv"
    ],
    "inc": [],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=workload_one_vc,workload_random_vc",
      "+test=crc_late",
      "+test=replay_window,replay_release_all",
      "+test=poison",
      "+test=credits,credits_ceiling,replay_one_credit",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_quarter",
      "+test=ring_reset",
      "+test=replay_timer,replay_ack_expiry",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lanai_port.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lanai_port/setup.tcl",
    "sdc": [
      "constraints/lanai_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
