#!/bin/sh
# ------------------------------------------------------------------
# bench_sim.sh    Top-level bench runs in the four-state simulator
# ------------------------------------------------------------------
# Usage: tools/bench_sim.sh [NAME ...]   (default: every run of design.json)
# BENCH_PERIOD sets the clk_core period in ns (default 0.941).
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/tb

# File list: the RTL of design.json, the kit cell models, the bench files
python3 - <<'PY' > build/tb/files.f || exit 1
import glob, json
design = json.load(open("design.json"))
print("--timescale 1ns/1ps")
for name in design["files"]:
    print(name)
for name in sorted(glob.glob("tb/cells/*.v")):
    print(name)
for name in design["bench"]["files"]:
    print(name)
PY

# One line per run: its plusargs, as in design.json
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/tb/runs.txt

status=0
count=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
    continue
  fi
  count=$((count + 1))
  start=""
  case "$plusargs" in
    *rand+reset+2*) start="--two-state=random:$count --two-state-module toliman_fec" ;;
    *rand+reset+1*) start="--two-state=1 --two-state-module toliman_fec" ;;
  esac
  log=build/tb/sim_${count}_$name.log
  # shellcheck disable=SC2086
  poppy sim -f build/tb/files.f --top toliman_fec_tb --threads "${THREADS:-3}" --seed 1 $start $plusargs +period_ns="${BENCH_PERIOD:-0.941}" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "$plusargs: pass"
  else
    echo "$plusargs: FAIL, exit $code (see $log)"
    status=1
  fi
done < build/tb/runs.txt
[ $count -gt 0 ] || { echo "no run matched"; exit 1; }
exit $status
