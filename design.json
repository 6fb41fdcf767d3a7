{
  "top": "cirque_cep",
  "files": [
    "rtl/cep_clock_gate.sv",
    "rtl/cep_gate_enable.sv",
    "rtl/cep_sync.sv",
    "rtl/cep_apb_bridge.sv",
    "rtl/cep_channel_sequencer.sv",
    "rtl/cep_counter.sv",
    "rtl/cep_counters.sv",
    "rtl/cep_registers.sv",
    "rtl/cep_reset_sync.sv",
    "rtl/cep_reset_stage.sv",
    "rtl/cep_control.sv",
    "rtl/cep_egress_reader.sv",
    "rtl/cep_egress_writer.sv",
    "rtl/cep_sram_egress.sv",
    "rtl/cep_egress.sv",
    "rtl/cep_ingress.sv",
    "rtl/cep_jb_port.sv",
    "rtl/cep_playout.sv",
    "rtl/cep_slot_state.sv",
    "rtl/cep_sram_jb.sv",
    "rtl/cep_jb_channel.sv",
    "rtl/cep_framer_candidate.sv",
    "rtl/cep_framer_update.sv",
    "rtl/cep_framer.sv",
    "rtl/cep_framer_e3.sv",
    "rtl/cep_packetizer.sv",
    "rtl/cep_line_slice.sv",
    "rtl/cep_serializer.sv",
    "rtl/cirque_cep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_apb",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cirque_cep_tb",
    "files": [
      "tb/cirque_cep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=e3",
      "+test=mixed",
      "+test=reframe",
      "+test=sequence",
      "+test=window",
      "+test=resets",
      "+test=registers",
      "+test=disable",
      "+test=fill",
      "+test=gating"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
