#!/bin/sh
# ------------------------------------------------------------------
# lag_bench.sh    lag run of the top bench in the four-state simulator
# ------------------------------------------------------------------
# Usage: tools/lag_bench.sh [FILE.sv ...] [+PLUSARG ...]
# A FILE.sv replaces the RTL file of the same name, such as the
# replay_ctrl.sv of an earlier release. Plusargs go ahead of
# +test=lag and +period_ns, so they can replace either. LAG_PERIOD sets
# the clk_core period in ns (default 0.941).
cd "$(dirname "$0")/.." || exit 1
build=${LAG_BUILD:-build/lag}
mkdir -p "$build"

replacements=""
while [ $# -gt 0 ]; do
  case "$1" in
    *.sv)
      [ -f "$1" ] || { echo "LAG BENCH FAIL: no file $1"; exit 1; }
      replacements="$replacements $1"
      shift ;;
    *) break ;;
  esac
done

# File list: the RTL of design.json, the kit cell models and the bench
# files, with the lag cases ahead of the top bench until design.json
# names them
python3 - $replacements <<'PY' > "$build/files.f" || exit 1
import glob, json, os, sys
design = json.load(open("design.json"))
replacement = {os.path.basename(name): name for name in sys.argv[1:]}
unused = set(replacement)
print("--timescale 1ns/1ps")
for name in design["files"]:
    base = os.path.basename(name)
    print(replacement.get(base, name))
    unused.discard(base)
if unused:
    sys.exit("no RTL file to replace by " + " ".join(sorted(unused)))
for name in sorted(glob.glob("tb/cells/*.v")):
    print(name)
bench = design["bench"]["files"]
if "tb/lag_cases.sv" not in bench:
    bench.insert(bench.index("tb/toliman_fec_tb.sv"), "tb/lag_cases.sv")
print("\n".join(bench))
PY

log=$build/lag.log
poppy sim -f "$build/files.f" --top toliman_fec_tb --threads "${THREADS:-3}" --seed 1 \
  "$@" +test=lag +period_ns="${LAG_PERIOD:-0.941}" > "$log" 2>&1
code=$?
grep -E '^(lag [0-3] |lag cases|LAG |BENCH )' "$log"
# The simulator's closing notes on warnings may follow the last line
last=$(grep -v '^poppy: ' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
    && ! grep -qE '^(BENCH FAIL|LAG FAIL)' "$log"; then
  exit 0
fi
tail -n 5 "$log"
echo "LAG BENCH FAIL: simulator exit $code (see $log)"
exit 1
