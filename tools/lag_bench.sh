#!/bin/sh
# ------------------------------------------------------------------
# lag_bench.sh    tl_ack lag bench in the four-state simulator
# ------------------------------------------------------------------
# Usage: tools/lag_bench.sh [FILE.sv ...] [+PLUSARG ...]
# A FILE.sv replaces the RTL file of the same name, such as the
# replay_ctrl.sv of an earlier release.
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

# File list: the RTL of design.json, the kit cell models, the bench files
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
print("tb/fakeram_256x128.v")
print("tb/tb_fec_pkg.sv")
print("tb/lag/lag_tb.sv")
PY

log=$build/lag.log
poppy sim -f "$build/files.f" --top lag_tb --threads "${THREADS:-3}" --seed 1 "$@" > "$log" 2>&1
code=$?
grep -E '^(lag [0-3] |LAG )' "$log"
verdict=$(grep -E '^LAG BENCH' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$verdict" = "LAG BENCH PASS" ]; then
  exit 0
fi
if [ -z "$verdict" ]; then
  tail -n 20 "$log"
  echo "LAG BENCH FAIL: no verdict, simulator exit $code (see $log)"
fi
exit 1
