#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_x.sh    four-state reset run of reset_x_tb in poppy
# ------------------------------------------------------------------

set -uo pipefail

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
checks=${CHECKS_BUILD:-build/checks}
seed=${RESET_X_SEED:-1}
mode=${1:-}
sources=()

# The design's assertions are left to the main testbench. The run drops
# them because the one on tl_tx_ready in toliman_fec does not hold while
# scan_mode is high.
options=(--no-assert)

# RESET_X_PERIOD sets the clk_core period in ns for a speed grade, and
# RESET_X_SUFFIX is added to the label of such a run.
options+=(-G "CORE_PERIOD_NS=${RESET_X_PERIOD:-0.941}")

fail() {
    echo "FAIL reset_x${label:+_$label}: $*"
    [ -n "${report:-}" ] && echo "FAIL reset_x${label:+_$label}: $*" >> "$report"
    exit 2
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

case $mode in
    # RESET_X_EXTRA adds files, such as a unit not yet in rtl/, and
    # modules missing from the design file are sought in rtl/.
    # RESET_X_DESIGN names another design file, such as an ECO's.
    rtl)
        label=rtl
        design=${RESET_X_DESIGN:-design.json}
        mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
        [ ${#rtl[@]} -gt 0 ] || fail "$design has no file list"
        sources=("${rtl[@]}" ${RESET_X_EXTRA:-} -y rtl +libext+.sv tb/cells/*.v tb/fakeram_256x128.v)
        ;;
    netlist)
        netlist=${2:-}
        label=${3:-netlist}
        [ -f "$netlist" ] || fail "no netlist ${netlist:-given}"

        # The kit ships models of its RVT cells only. The LVT and SLVT
        # cells behave alike, so copies with their names are made here.
        cells=$checks/reset_x_$label/cells
        mkdir -p "$cells"
        models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
        [ -f "${models[0]}" ] || fail "no cell models in $platform/verilog/stdcell"
        for model in "${models[@]}"; do
            sources+=(-v "$model")
            for flavour in L SL; do
                copy=$cells/$(basename "${model/_RVT_/_${flavour}VT_}")
                sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
                sources+=(-v "$copy")
            done
        done
        sources+=(tb/fakeram_256x128.v "$netlist")
        options+=(-nospecify)
        ;;
    sources)
        label=${2:-}
        [ -n "$label" ] && [ $# -gt 2 ] || fail "sources needs a label and files"
        shift 2
        for file in "$@"; do
            [ -f "$file" ] || fail "no file $file"
        done
        sources=("$@")
        ;;
    *)
        echo "usage: tools/reset_x.sh rtl | netlist NETLIST [LABEL] | sources LABEL FILE..."
        exit 2
        ;;
esac
label=$label${RESET_X_SUFFIX:-}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

work=$checks/reset_x_$label
report=$checks/reset_x_$label.txt
mkdir -p "$work"
: > "$report"
printf '%s\n' "${sources[@]}" tb/reset_x_tb.sv > "$work/files.f"

poppy sim -f "$work/files.f" --top reset_x_tb --seed "$seed" "${options[@]}" > "$work/poppy.log" 2>&1
status=$?

grep -E '^(FIGURE|FAIL) ' "$work/poppy.log" | sed "s/^FIGURE reset_x_/FIGURE reset_x_${label}_/" | tee -a "$report"

# Outputs of the top that the testbench does not check
files=()
for source in "${sources[@]}"; do
    [ -f "$source" ] && files+=("$source")
done
top=$(grep -lE '^\s*module\s+toliman_fec\b' "${files[@]}" | head -n 1)
[ -n "$top" ] || fail "no module toliman_fec in the sources"
unchecked=$(comm -23 \
    <(grep -oE '^\s*output\s+(logic\s+|wire\s+|reg\s+)?(\[[^]]*\]\s*)?[A-Za-z_][A-Za-z0-9_]*' "$top" \
        | awk '{print $NF}' | grep -vxE 'pcs_tx_data|tl_rx_data|scan_out' | sort -u) \
    <(sed -n 's/^FIGURE reset_x_unknown_\([A-Za-z0-9_]*\) .*/\1/p' "$work/poppy.log" | sort -u))
if [ -n "$unchecked" ]; then
    echo "FAIL reset_x_$label: outputs the testbench does not check: $(echo $unchecked)" | tee -a "$report"
    exit 1
fi

if [ $status -eq 0 ] && grep -q '^RESET-X PASS$' "$work/poppy.log" && ! grep -q '^FAIL ' "$work/poppy.log"; then
    echo "PASS reset_x_$label: every control output known after each reset" | tee -a "$report"
    exit 0
fi
if ! grep -q '^RESET-X ' "$work/poppy.log"; then
    grep -E -m 5 '(error|ERROR)' "$work/poppy.log"
    fail "the run did not finish (poppy exit $status), see $work/poppy.log"
fi
echo "FAIL reset_x_$label: control outputs unknown after reset, see $work/poppy.log" | tee -a "$report"
exit 1
