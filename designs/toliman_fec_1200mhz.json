{
  "top": "toliman_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/rx_input.sv",
    "rtl/syndrome.sv",
    "rtl/crc_check.sv",
    "rtl/solver.sv",
    "rtl/delay_line.sv",
    "rtl/corrector.sv",
    "rtl/decoder.sv",
    "rtl/link_config.sv",
    "rtl/gate_ctrl.sv",
    "rtl/pm_sideband.sv",
    "rtl/seq_check.sv",
    "rtl/replay_ctrl.sv",
    "rtl/replay_store.sv",
    "rtl/tx_mux.sv",
    "rtl/toliman_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_aon",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_aon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toliman_fec_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/tb_fec_pkg.sv",
      "tb/tb_link_pkg.sv",
      "tb/lag_cases.sv",
      "tb/toliman_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2,3",
      "+test=errors +seed=1,2,3,4,5,17",
      "+test=replay +seed=1,2,3,4",
      "+test=config,lag",
      "+test=idle,resets +aon_phase_ns=1.7,0.5,2.1,3.4,5.6,8.3",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+10 +aon_phase_ns=1.7,4.2,7.2",
      "+test=reset_start +seed=2 +verilator+rand+reset+1 +aon_phase_ns=1.7,5.7,9.2",
      "+test=init +seed=1,2,3",
      "+test=lost_ack +seed=1,2,3",
      "+test=dual_replay +seed=1,2,3,5,7,18,37",
      "+test=decode +seed=1,2,3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/link.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mcw_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
