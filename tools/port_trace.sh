#!/bin/sh
# ------------------------------------------------------------------
# port_trace.sh    bench runs recording every output per cycle
# ------------------------------------------------------------------
# Usage: tools/port_trace.sh SOURCE_DIR OUT_DIR [BENCH_DIR]
# SOURCE_DIR holds rtl/ as design.json lists it. BENCH_DIR holds the
# design.json and tb/ whose bench and runs are used (default: here).
# TRACE_PERIOD sets the clk_core period in ns (default 0.941).
set -u
cd "$(dirname "$0")/.." || exit 1
source_dir=$1
out_dir=$2
bench_dir=${3:-.}
mkdir -p "$out_dir"

python3 - "$source_dir" "$bench_dir" > "$out_dir/files.f" <<'PY' || exit 1
import glob, json, sys
source, bench = sys.argv[1:3]
design = json.load(open(f"{bench}/design.json"))
print("--timescale 1ns/1ps")
for name in design["files"]:
    print(f"{source}/{name}")
for name in sorted(glob.glob(f"{bench}/tb/cells/*.v")):
    print(name)
for name in design["bench"]["files"]:
    print(f"{bench}/{name}")
print(f"{bench}/tb/trace/port_trace.sv")
PY
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1] + "/design.json"))["bench"]["plusargs"]))' \
  "$bench_dir" > "$out_dir/runs.txt"

# One simulation per bench run, up to THREADS at a time
count=0
pids=""
while read -r plusargs; do
  count=$((count + 1))
  start=""
  case "$plusargs" in
    *rand+reset+2*) start="--two-state=random:$count --two-state-module toliman_fec" ;;
    *rand+reset+1*) start="--two-state=1 --two-state-module toliman_fec" ;;
  esac
  # shellcheck disable=SC2086
  ( poppy sim -f "$out_dir/files.f" --top toliman_fec_tb --threads 1 --seed 1 $start $plusargs \
      +period_ns="${TRACE_PERIOD:-0.941}" +trace_file="$out_dir/run_$count.trace" > "$out_dir/run_$count.log" 2>&1
    echo $? > "$out_dir/run_$count.status" ) &
  pids="$pids $!"
  if [ $((count % ${THREADS:-4})) -eq 0 ]; then
    wait
  fi
done < "$out_dir/runs.txt"
wait

status=0
index=0
while read -r plusargs; do
  index=$((index + 1))
  code=$(cat "$out_dir/run_$index.status" 2>/dev/null || echo missing)
  if [ "$code" = 0 ] && [ "$(tail -n 1 "$out_dir/run_$index.log")" = "BENCH PASS" ]; then
    echo "run $index ($plusargs): pass"
  else
    echo "run $index ($plusargs): FAIL, exit $code (see $out_dir/run_$index.log)"
    status=1
  fi
done < "$out_dir/runs.txt"
exit $status
