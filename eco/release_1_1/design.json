{
  "top": "toliman_fec",
  "files": [
    "build/eco/src/rtl/fec_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/rx_input.sv",
    "build/eco/src/rtl/syndrome.sv",
    "build/eco/src/rtl/crc_check.sv",
    "build/eco/src/rtl/solver.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/corrector.sv",
    "build/eco/src/rtl/decoder.sv",
    "build/eco/src/rtl/link_config.sv",
    "build/eco/src/rtl/gate_ctrl.sv",
    "build/eco/src/rtl/pm_sideband.sv",
    "build/eco/src/rtl/seq_check.sv",
    "build/eco/src/rtl/replay_ctrl.sv",
    "build/eco/src/rtl/replay_store.sv",
    "build/eco/src/rtl/tx_mux.sv",
    "build/eco/src/rtl/toliman_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/src/tb/fakeram_256x128.v",
      "build/eco/src/tb/tb_fec_pkg.sv",
      "build/eco/src/tb/tb_link_pkg.sv",
      "build/eco/src/tb/toliman_fec_tb.sv"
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
      "+test=config,resets",
      "+test=idle",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_start +seed=2 +verilator+rand+reset+1",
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
