{
  "top": "gowanda_rfc",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sram_1p_2048x64.sv",
    "rtl/rfc_sram_2p_512x32.sv",
    "rtl/rfc_sram_2p_256x32.sv",
    "rtl/rfc_clkrst.sv",
    "rtl/rfc_input.sv",
    "rtl/rfc_fifo_in.sv",
    "rtl/rfc_fifo_out.sv",
    "rtl/rfc_output.sv",
    "rtl/rfc_mult.sv",
    "rtl/rfc_recip.sv",
    "rtl/rfc_engine.sv",
    "rtl/rfc_sequencer.sv",
    "rtl/rfc_state_bank.sv",
    "rtl/rfc_revision.sv",
    "rtl/rfc_regs.sv",
    "rtl/gowanda_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "clk_fft",
      "period_ns": 14.153,
      "target_ns": 14.153
    },
    {
      "port": "clk_apb",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fft_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gowanda_rfc_tb",
    "files": [
      "tb/rfc_tb_pkg.sv",
      "tb/rfc_tb_scoreboard_pkg.sv",
      "tb/rfc_tb_apb_master.sv",
      "tb/rfc_tb_port_timing.sv",
      "tb/rfc_tb_gated_clock_monitor.sv",
      "tb/gowanda_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/update_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +seed=2",
      "+test=resets,window_clear +seed=3,13",
      "+test=crossing,config_reset +seed=4,14",
      "+test=edges +seed=5",
      "+test=symbols +seed=6",
      "+test=window +seed=7",
      "+test=stops +seed=8",
      "+test=registers +seed=9",
      "+test=interlock +seed=10",
      "+test=conflicts +seed=11",
      "+test=saturation +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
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
