#!/usr/bin/env bash
# ============================================================================
# run.sh : macro hold through a scan test, RTL in Icarus
# ============================================================================

set -u

usage() {
    cat <<EOF
usage: tests/test_hold/run.sh [RTL_DIR] [options]
  RTL_DIR          folder of the RTL, with the files that design.json lists (default rtl)
  --shift N        shift cycles before each capture and after the last (default 1163)
  --captures N     capture pulses (default 4)
  --seed N         seed of the random scan data (default 1)
  --work DIR       scratch folder (default build/tests/test_hold)
EOF
}

cd "$(dirname "$0")/../.."

rtl=rtl
shift_cycles=1163
captures=4
seed=1
work=build/tests/test_hold
while [ $# -gt 0 ]; do
    case $1 in
        --shift)    shift_cycles=$2; shift 2 ;;
        --captures) captures=$2; shift 2 ;;
        --seed)     seed=$2; shift 2 ;;
        --work)     work=$2; shift 2 ;;
        -h|--help)  usage; exit 0 ;;
        -*)         usage; exit 2 ;;
        *)          rtl=${1%/}; shift ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The files of design.json, taken from RTL_DIR, then any other source there
rtl_files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    source_file=$rtl/$(basename "$file")
    if [ ! -f "$source_file" ]; then
        echo "FAIL test-mode hold: $source_file is missing"
        exit 1
    fi
    rtl_files+=("$source_file")
done
for source_file in "$rtl"/*.sv; do
    case " ${rtl_files[*]} " in
        *" $source_file "*) ;;
        *) rtl_files+=("$source_file") ;;
    esac
done

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cell_models/sg13g2_stdcell.v"
        "$cell_models/sg13g2_udp.v")

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the kit's macro models without timing checks, whose
# delayed pins Icarus does not drive.
if ! iverilog -g2012 -DFUNCTIONAL -s test_hold_tb -o "$work/test_hold_tb.vvp" \
        tests/test_hold/test_hold_tb.sv "${rtl_files[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" \
        -e "cannot be synthesized in an always_ff" "$work/compile.log"
    echo "FAIL test-mode hold: Icarus could not compile $rtl ($work/compile.log)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
vvp -n "$work/test_hold_tb.vvp" +shift="$shift_cycles" +captures="$captures" +seed="$seed" \
    > "$work/sim.log" 2>&1
status=$?
grep -v -e "^ERROR:" -e "^ *Time: .* Scope: " -e "^WINDOW " "$work/sim.log"

# The RTL's own assertions compare wrapper inputs, which carry scan data in
# test mode, so only those outside that window count as failures.
read -r window_start window_end < <(awk '/^WINDOW /{print $2, $3}' "$work/sim.log")
read -r inside outside < <(awk -v start="${window_start:-0}" -v end="${window_end:-0}" '
    /^ERROR:/ {pending = 1; next}
    pending && /Time:/ {
        pending = 0
        if ($2 + 0 >= start + 0 && $2 + 0 <= end + 0) inside++; else outside++
    }
    END {print inside + 0, outside + 0}' "$work/sim.log")
echo "INFO RTL assertions fired $inside times in test mode and $outside times outside it"

if [ $status -eq 0 ] && [ -n "${window_end:-}" ] && [ "$outside" -eq 0 ] \
        && grep -q "^RESULT PASS" "$work/sim.log"; then
    echo "PASS test-mode hold on $rtl"
    exit 0
fi
echo "FAIL test-mode hold on $rtl (see $work/sim.log)"
exit 1
