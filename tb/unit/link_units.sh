#!/bin/sh
# ------------------------------------------------------------------
# link_units.sh    lint and run the link unit testbenches
# ------------------------------------------------------------------

cd "$(dirname "$0")/../.." || exit 1

build=build/link/unit
mkdir -p "$build"
cells="tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/INVx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v"
failed=0

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------
# Every unit must pass -Wall on its own. Waivers are inline.

for unit in sync_2ff reset_sync clock_gate clock_mux sram_256x128 link_config gate_ctrl \
            pm_sideband replay_store tx_mux seq_check replay_ctrl; do
  if ! verilator --lint-only -Wall --timing -y rtl -y tb -y tb/cells +libext+.sv+.v \
         --top-module "$unit" "rtl/$unit.sv" > "$build/lint_$unit.log" 2>&1; then
    cat "$build/lint_$unit.log"
    echo "LINT FAIL $unit"
    failed=1
  fi
done

# ------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------

run_bench() {
  bench=$1
  shift
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module "$bench" \
         -Mdir "$build/$bench" "tb/unit/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    echo "$bench: BENCH FAIL (build)"
    failed=1
    return
  fi
  # A run stopped by an assertion prints no verdict and is failed here
  "$build/$bench/V$bench" +verilator+quiet 2>&1 | grep -v "^- " > "$build/$bench.log"
  verdict=$(tail -1 "$build/$bench.log")
  echo "$bench: $verdict"
  if [ "$verdict" != "BENCH PASS" ]; then
    tail -10 "$build/$bench.log"
    failed=1
  fi
}

run_bench link_gate_ctrl_tb rtl/gate_ctrl.sv rtl/sync_2ff.sv rtl/clock_gate.sv $cells
run_bench link_tx_mux_tb rtl/tx_mux.sv
run_bench link_replay_store_tb rtl/replay_store.sv rtl/sram_256x128.sv tb/fakeram_256x128.v
run_bench link_seq_check_tb rtl/seq_check.sv
run_bench link_replay_ctrl_tb rtl/replay_ctrl.sv rtl/replay_store.sv rtl/tx_mux.sv \
          rtl/sram_256x128.sv tb/fakeram_256x128.v

if [ "$failed" -ne 0 ]; then
  echo "LINK UNITS FAIL"
  exit 1
fi
echo "LINK UNITS PASS"
