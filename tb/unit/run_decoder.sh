#!/bin/sh
# ------------------------------------------------------------------
# run_decoder.sh    build and run the decoder unit testbench
# ------------------------------------------------------------------

cd "$(dirname "$0")/../.." || exit 1

build=${UNIT_BUILD:-build/dec}/decoder_tb
mkdir -p "$build"

sources="rtl/fec_pkg.sv rtl/rx_input.sv rtl/syndrome.sv rtl/crc_check.sv rtl/solver.sv
         rtl/delay_line.sv rtl/corrector.sv rtl/decoder.sv tb/unit/decoder_tb.sv"

# The model is compiled without optimization, which shortens the build by
# a third and costs little in a run this short. Clock gates and kit
# cells are found in rtl/ and tb/cells. A bench that cannot be built
# fails.
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps -CFLAGS -O0 \
       -y rtl -y tb/cells +libext+.sv+.v --top-module decoder_tb -Mdir "$build" $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# The simulator's own closing lines start with "- " and are left out, so
# the verdict stays the last line. A run stopped by an assertion or a
# crash prints no verdict and is failed here.
"$build/Vdecoder_tb" +verilator+quiet "$@" 2>&1 | grep -v "^- " > "$build/run.log"
cat "$build/run.log"
verdict=$(tail -1 "$build/run.log")
if [ "$verdict" != "BENCH PASS" ] && [ "$verdict" != "BENCH FAIL" ]; then
  echo "BENCH FAIL"
fi
[ "$verdict" = "BENCH PASS" ]
