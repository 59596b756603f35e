#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation in Icarus Verilog
# ============================================================================
# Usage: tests/reset/run.sh [--skip-reset rst_n|pix_rst_n|trst_n] [--check-cycles N]
#                           [--design FILE] [--work DIR]
# Run from the project root. Exits 0 on PASS and 1 on FAIL.

set -u

skip_reset=""
check_cycles=64
design=design.json
work=build/tests/reset
while [ $# -gt 0 ]; do
    case "$1" in
        --skip-reset)   skip_reset="$2"; shift 2 ;;
        --check-cycles) check_cycles="$2"; shift 2 ;;
        --design)       design="$2"; shift 2 ;;
        --work)         work="$2"; shift 2 ;;
        *) echo "usage: $0 [--skip-reset PORT] [--check-cycles N] [--design FILE] [--work DIR]"; exit 2 ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v
        $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cell_models/sg13g2_stdcell.v
        $cell_models/sg13g2_udp.v"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# The kit's cell models give one "sorry" per timing path with ifnone, which
# Icarus ignores. They are kept in the log and left off the screen.
if ! iverilog -g2012 -s reset_tb -o "$work/reset_tb.vvp" \
        tests/reset/reset_tb.sv $rtl_files $models > "$work/compile.log" 2>&1; then
    grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" \
        -e "cannot be synthesized in an always_ff" "$work/compile.log"
    echo "FAIL reset simulation: Icarus could not compile the RTL ($work/compile.log)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
plusargs="+check_cycles=$check_cycles"
if [ -n "$skip_reset" ]; then
    plusargs="$plusargs +skip_reset=$skip_reset"
fi

vvp -n "$work/reset_tb.vvp" $plusargs > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

# An assertion of the RTL that fires is a failure too
assertions=$(grep -c "^ERROR:" "$work/sim.log")
if [ "$assertions" -gt 0 ]; then
    echo "RTL assertions failed $assertions times"
fi

if [ $status -eq 0 ] && [ "$assertions" -eq 0 ] && grep -q "^RESET PASS" "$work/sim.log" \
        && ! grep -q "^RESET FAIL" "$work/sim.log"; then
    echo "PASS reset simulation"
    exit 0
fi
echo "FAIL reset simulation"
exit 1
