{
  "top": "shiprock_are",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_sync.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_sram_256x128.sv",
    "rtl/are_sram_256x256.sv",
    "rtl/are_exp_table.sv",
    "rtl/are_ln_table.sv",
    "rtl/are_mac_lane.sv",
    "rtl/are_mac_array.sv",
    "rtl/are_drain.sv",
    "rtl/are_requant.sv",
    "rtl/are_lstm_cell.sv",
    "rtl/are_normalizer.sv",
    "rtl/are_scorer.sv",
    "rtl/are_frame_store.sv",
    "rtl/are_weight_buffer.sv",
    "rtl/are_state_store.sv",
    "rtl/are_regs.sv",
    "rtl/are_cfg_bridge.sv",
    "rtl/are_seq_ports.sv",
    "rtl/are_seq_pipe.sv",
    "rtl/are_seq.sv",
    "rtl/shiprock_are.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiprock_are_tb",
    "files": [
      "tb/are_stimulus_pkg.sv",
      "tb/shiprock_are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=partial",
      "+test=idle",
      "+test=one_live +seed=11",
      "+test=staggered +seed=12",
      "+test=one_frame +seed=13",
      "+test=saturate +seed=14",
      "+test=rescale +seed=17",
      "+test=registers +seed=15",
      "+test=resets +seed=16 +verilator+rand+reset+2 +verilator+seed+16"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
