#!/bin/sh
# ------------------------------------------------------------------
# prove_mutant.sh    proof that the rx_input reset mutant is equivalent
# ------------------------------------------------------------------
# The mutant drops the reset of the framing slot registers. It is made
# here from the RTL, so the proof follows any later edit of the file.
set -eu
cd "$(dirname "$0")/.."
work=build/mutants/rx_input_reset
rm -rf "$work"
mkdir -p "$work"

cp rtl/rx_input.sv tests/cases/mutants/rx_input_miter.sv tests/cases/mutants/rx_input_reset.sby tests/cases/mutants/clock_gate_formal.sv "$work"
python3 - "$work" <<'PY'
import re, sys
work = sys.argv[1]
text = open(f"{work}/rx_input.sv").read()
pattern = re.compile(r"(always_ff @\(posedge clk\) begin\n)\s*if \(reset\) begin\n\s*first_beat <= 1'b0;\n"
                     r"\s*last_beat  <= 1'b0;\n\s*end\n\s*else begin\n(\s*first_beat <= [^\n]*\n\s*last_beat  <= [^\n]*\n)\s*end\n")
mutant, count = pattern.subn(r"\1\2", text)
if count != 1:
    sys.exit("the reset of first_beat and last_beat was not found in rtl/rx_input.sv")
mutant = mutant.replace("module rx_input (", "module rx_input_mutant (")
open(f"{work}/rx_input_mutant.sv", "w").write(mutant)
PY

# The proof must pass with resets of three cycles or more, and fail when
# shorter resets are let in, which shows that it can fail.
cd "$work"
sby -f rx_input_reset.sby full > full.log 2>&1 || true
sby -f rx_input_reset.sby short > short.log 2>&1 || true
status=0
if grep -q "DONE (PASS" full.log; then
  echo "PASS rx_input reset mutant equivalent with resets of three cycles or more"
else
  echo "FAIL rx_input reset mutant not proved, see $work/full.log"
  status=1
fi
if grep -q "DONE (FAIL" short.log; then
  echo "PASS shorter resets tell the mutant apart, as expected"
else
  echo "FAIL the proof without the reset length did not fail, see $work/short.log"
  status=1
fi
exit $status
