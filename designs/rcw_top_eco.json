{
  "top": "rcw_top",
  "files": [
    "build/eco/src/rtl/rcw_part.sv",
    "build/eco/src/rtl/rcw_compressor.sv",
    "build/eco/src/rtl/rcw_packer.sv",
    "build/eco/src/rtl/rcw_write_fifo.sv",
    "build/eco/src/rtl/rcw_bank_ctrl.sv",
    "build/eco/src/rtl/rcw_extractor.sv",
    "build/eco/src/rtl/rcw_expander.sv",
    "build/eco/src/rtl/rcw_bist_port.sv",
    "build/eco/src/rtl/rcw_sram.sv",
    "build/eco/src/rtl/rcw_clock_gate.sv",
    "build/eco/src/rtl/rcw_top.sv",
    "build/eco/src/rtl/rcw_input_port.sv",
    "build/eco/src/rtl/rcw_width_tables.sv",
    "build/eco/src/rtl/rcw_write_addr.sv",
    "build/eco/src/rtl/rcw_frame_ctrl.sv",
    "build/eco/src/rtl/rcw_read_sched.sv",
    "build/eco/src/rtl/rcw_rsp_buffer.sv",
    "build/eco/src/rtl/rcw_reg_port.sv",
    "build/eco/src/rtl/rcw_reg_file.sv",
    "build/eco/src/rtl/rcw_mbist_ctrl.sv",
    "build/eco/src/rtl/rcw_reset_ctrl.sv",
    "build/eco/src/rtl/rcw_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "rcw_tb",
    "files": [
      "build/eco/src/model/rcw_model_pkg.sv",
      "build/eco/src/tb/rcw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=zones +seed=2",
      "+test=swap +seed=3",
      "+test=reset_traffic +seed=4",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=commit +seed=6",
      "+test=framing +seed=7",
      "+test=mbist +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=random +seed=9",
      "+test=registers +seed=10",
      "+test=random +seed=11",
      "+test=reset_traffic +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rcw_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "rcw_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcw_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}