{
  "top": "bled_ipt",
  "files": [
    "rtl/common/ipt_pkg.sv",
    "rtl/common/ipt_clock_gate.sv",
    "rtl/common/ipt_sync.sv",
    "rtl/common/ipt_reset_sync.sv",
    "rtl/bank/ipt_sram.sv",
    "rtl/bank/ipt_secded_encoder.sv",
    "rtl/bank/ipt_secded_decoder.sv",
    "rtl/bank/ipt_secded_syndrome.sv",
    "rtl/bank/ipt_bucket_hash.sv",
    "rtl/bank/ipt_event_counter.sv",
    "rtl/bank/ipt_request_select.sv",
    "rtl/bank/ipt_slot_compare.sv",
    "rtl/bank/ipt_read_pipeline.sv",
    "rtl/bank/ipt_move_log.sv",
    "rtl/bank/ipt_homeless_snapshot.sv",
    "rtl/bank/ipt_matrix_copy.sv",
    "rtl/bank/ipt_bank_config.sv",
    "rtl/bank/ipt_row_writer.sv",
    "rtl/bank/ipt_relocation_engine.sv",
    "rtl/bank/ipt_table_clear.sv",
    "rtl/bank/ipt_bank.sv",
    "rtl/top/ipt_key_hash.sv",
    "rtl/top/ipt_lookup_front_end.sv",
    "rtl/top/ipt_issue_scheduler.sv",
    "rtl/top/ipt_request_crossbar.sv",
    "rtl/top/ipt_response_gather.sv",
    "rtl/top/ipt_response_output.sv",
    "rtl/top/ipt_update_dispatcher.sv",
    "rtl/top/ipt_management_port.sv",
    "rtl/top/ipt_register_core.sv",
    "rtl/top/ipt_clear_control.sv",
    "rtl/top/ipt_pass_through.sv",
    "rtl/top/bled_ipt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bled_ipt_tb",
    "files": [
      "model/ipt_reference.sv",
      "tb/ipt_tb_pkg.sv",
      "tb/ipt_tb_passthrough.sv",
      "tb/ipt_tb_reg_master.sv",
      "tb/bled_ipt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passthrough",
      "+test=displacement +seed=3",
      "+test=ecc +seed=4",
      "+test=hash +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=power_up +seed=9 +verilator+rand+reset+2",
      "+test=backpressure +seed=8",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ipt_reference.sv",
  "macros": [
    "fakeram_256x64",
    "ipt_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bled_ipt/config.mk",
    "sdc": [
      "constraints/bled_ipt.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}