{
  "top": "shiprock_are",
  "files": [
    "build/eco2/src/rtl/are_pkg.sv",
    "build/eco2/src/rtl/are_clock_gate.sv",
    "build/eco2/src/rtl/are_sync.sv",
    "build/eco2/src/rtl/are_reset_sync.sv",
    "build/eco2/src/rtl/are_sram_256x128.sv",
    "build/eco2/src/rtl/are_sram_256x256.sv",
    "build/eco2/src/rtl/are_exp_table.sv",
    "build/eco2/src/rtl/are_ln_table.sv",
    "build/eco2/src/rtl/are_mac_lane.sv",
    "build/eco2/src/rtl/are_mac_array.sv",
    "build/eco2/src/rtl/are_drain.sv",
    "build/eco2/src/rtl/are_requant.sv",
    "build/eco2/src/rtl/are_lstm_cell.sv",
    "build/eco2/src/rtl/are_normalizer.sv",
    "build/eco2/src/rtl/are_scorer.sv",
    "build/eco2/src/rtl/are_frame_store.sv",
    "build/eco2/src/rtl/are_weight_buffer.sv",
    "build/eco2/src/rtl/are_state_store.sv",
    "build/eco2/src/rtl/are_regs.sv",
    "build/eco2/src/rtl/are_cfg_bridge.sv",
    "build/eco2/src/rtl/are_seq_ports.sv",
    "build/eco2/src/rtl/are_seq_pipe.sv",
    "build/eco2/src/rtl/are_seq.sv",
    "build/eco2/src/rtl/shiprock_are.sv"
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
      "build/eco2/src/tb/are_stimulus_pkg.sv",
      "build/eco2/src/tb/shiprock_are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=idle",
      "+test=one_live +seed=11",
      "+test=staggered +seed=12",
      "+test=one_frame +seed=13",
      "+test=saturate +seed=14",
      "+test=rescale +seed=17",
      "+test=registers +seed=15",
      "+test=resets +seed=16 +verilator+rand+reset+2 +verilator+seed+16",
      "+test=err_info +seed=18",
      "+test=rq_shift +seed=19"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/are_model.py",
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
