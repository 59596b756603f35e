#!/usr/bin/env bash
# ============================================================================
# crossing.sh : rst_n crossing test in Icarus Verilog
# ============================================================================
# Usage: tests/reset/crossing.sh [--rtl DIR] [--cases LETTERS] [--work DIR]
#                                [--timeout SECONDS]
# Run from the project root. Exits 0 on PASS and 1 on FAIL.

set -u

rtl=rtl
cases=ABCD
work=build/tests/crossing
seconds=600
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl="${2%/}"; shift 2 ;;
        --cases)   cases="$2"; shift 2 ;;
        --work)    work="$2"; shift 2 ;;
        --timeout) seconds="$2"; shift 2 ;;
        *) echo "usage: $0 [--rtl DIR] [--cases LETTERS] [--work DIR] [--timeout SECONDS]"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL crossing test: $*"
    exit 1
}

: "${PDK_ROOT:?PDK_ROOT is not set}"
[ -d "$rtl" ] || fail "RTL folder $rtl is missing"
[[ $cases =~ ^[ABCD]+$ ]] || fail "cases must be letters from ABCD, not $cases"
mkdir -p "$work"
rm -f "$work/sim.log" "$work/crossing_tb.vvp"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The files of design.json, with the rtl/ folder replaced by the one under test
rtl_files=$(python3 -c '
import json, sys
folder = sys.argv[2]
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(folder + f[3:] if f.startswith("rtl/") else f for f in files))
' design.json "$rtl") || fail "design.json cannot be read"
for file in $rtl_files; do
    [ -f "$file" ] || fail "$file is missing"
done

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
# FUNCTIONAL selects the kit's macro models without timing checks, whose
# delayed pins Icarus does not drive. The bench loads and reads their arrays.
if ! iverilog -g2012 -DFUNCTIONAL -s crossing_tb -o "$work/crossing_tb.vvp" \
        tests/reset/crossing_tb.sv $rtl_files $models > "$work/compile.log" 2>&1; then
    grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" \
        -e "cannot be synthesized in an always_ff" "$work/compile.log"
    fail "Icarus could not compile the bench and $rtl ($work/compile.log)"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
start=$SECONDS
timeout "$seconds" vvp -n "$work/crossing_tb.vvp" +cases="$cases" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
echo "INFO simulation of $rtl took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
    echo "FAIL crossing test: no verdict within $seconds s"
fi

# An assertion of the RTL that fires fails the case that was running
assertions=$(awk '/^RUN case / { current = $3; sub(":", "", current) }
                  /^ERROR:/     { count[current]++ }
                  END           { for (name in count) printf "%s %d\n", name, count[name] }' "$work/sim.log")
while read -r name count; do
    [ -n "$name" ] && echo "FAIL case $name: RTL assertions failed $count times"
done <<< "$assertions"

if [ $status -eq 0 ] && [ -z "$assertions" ] && grep -q "^CROSSING PASS" "$work/sim.log" \
        && ! grep -q -e "^CROSSING FAIL" -e "^FAIL case" "$work/sim.log"; then
    echo "PASS crossing test of $rtl, cases $cases"
    exit 0
fi
echo "FAIL crossing test of $rtl, cases $cases"
exit 1
