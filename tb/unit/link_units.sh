#!/bin/sh
# ------------------------------------------------------------------
# link_units.sh    lint and run the link unit testbenches
# ------------------------------------------------------------------
# Usage: tb/unit/link_units.sh [FILE.sv ...]
# A FILE.sv replaces the RTL file of the same name, such as a copy with
# a fault, and its unit is then not linted.

cd "$(dirname "$0")/../.." || exit 1

build=${UNIT_BUILD:-build/link/unit}
mkdir -p "$build"
failed=0

# RTL file of a unit, or its replacement
source_of() {
  for file in $replacements; do
    if [ "$(basename "$file")" = "$1.sv" ]; then
      echo "$file"
      return
    fi
  done
  echo "rtl/$1.sv"
}

replacements=""
for file in "$@"; do
  [ -f "$file" ] || { echo "no file $file"; exit 1; }
  replacements="$replacements $file"
done

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------
# Every unit must pass -Wall on its own. Waivers are inline.

for unit in sync_2ff reset_sync clock_gate clock_mux sram_256x128 link_config gate_ctrl \
            pm_sideband replay_store tx_mux seq_check replay_ctrl; do
  [ "$(source_of $unit)" = "rtl/$unit.sv" ] || continue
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
# Units that a bench does not name, such as clock gates and kit cells,
# are found in rtl/ and tb/cells.

run_bench() {
  bench=$1
  shift
  start=$(date +%s)
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -CFLAGS -O0 --top-module "$bench" \
         -y rtl -y tb/cells +libext+.sv+.v \
         -Mdir "$build/$bench" "tb/unit/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    echo "$bench: BENCH FAIL (build)"
    failed=1
    return
  fi
  # A run stopped by an assertion prints no verdict and is failed here
  "$build/$bench/V$bench" +verilator+quiet 2>&1 | grep -v "^- " > "$build/$bench.log"
  verdict=$(tail -1 "$build/$bench.log")
  echo "$bench: $verdict ($(( $(date +%s) - start )) s)"
  if [ "$verdict" != "BENCH PASS" ]; then
    tail -10 "$build/$bench.log"
    failed=1
  fi
}

run_bench link_gate_ctrl_tb "$(source_of gate_ctrl)" rtl/sync_2ff.sv rtl/clock_gate.sv
run_bench link_tx_mux_tb "$(source_of tx_mux)"
run_bench link_replay_store_tb "$(source_of replay_store)" rtl/sram_256x128.sv tb/fakeram_256x128.v
run_bench link_seq_check_tb "$(source_of seq_check)"
run_bench link_replay_ctrl_tb "$(source_of replay_ctrl)" "$(source_of replay_store)" "$(source_of tx_mux)" \
          rtl/sram_256x128.sv tb/fakeram_256x128.v
run_bench delay_line_tb "$(source_of delay_line)" rtl/clock_gate.sv

if [ "$failed" -ne 0 ]; then
  echo "LINK UNITS FAIL"
  exit 1
fi
echo "LINK UNITS PASS"
