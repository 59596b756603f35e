#!/usr/bin/env bash
# ============================================================================
# run.sh : lockstep comparison of the RTL against release 1.1
# ============================================================================

set -u

usage() {
    cat <<EOF
usage: tests/lockstep/run.sh [options]
  --rtl DIR            RTL under test (default rtl)
  --ref DIR            reference RTL (default tests/fixtures/release_1_1/rtl)
  --patch FILE         patch applied to a copy of the RTL under test, paths as rtl/FILE
  --ref-patch FILE     patch applied to the copy of the reference, or none
                       (default tests/cases/reference_reset_mends.patch)
  --seed N             seed of the traffic, 1 or more (default 1)
  --cycles N           clk cycles of random traffic in Verilator (default 300000)
  --icarus-cycles N    clk cycles of random traffic in Icarus (default 8000)
  --sim NAME           both, verilator or icarus (default both)
  --work DIR           scratch folder (default build/tests/lockstep)
EOF
}

# Paths given on the command line are taken from the caller's folder
caller=$PWD
from_caller() {
    case $1 in
        /*) echo "${1%/}" ;;
        *)  echo "$caller/${1%/}" ;;
    esac
}

cd "$(dirname "$0")/../.."

rtl=rtl
ref=tests/fixtures/release_1_1/rtl
patch_file=""
ref_patch=tests/cases/reference_reset_mends.patch
seed=1
cycles=300000
icarus_cycles=8000
sim=both
work=build/tests/lockstep
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)           rtl=$(from_caller "$2"); shift 2 ;;
        --ref)           ref=$(from_caller "$2"); shift 2 ;;
        --patch)         patch_file=$(from_caller "$2"); shift 2 ;;
        --ref-patch)     ref_patch=$2; [ "$2" = none ] || ref_patch=$(from_caller "$2"); shift 2 ;;
        --seed)          seed=$2; shift 2 ;;
        --cycles)        cycles=$2; shift 2 ;;
        --icarus-cycles) icarus_cycles=$2; shift 2 ;;
        --sim)           sim=$2; shift 2 ;;
        --work)          work=$(from_caller "$2"); shift 2 ;;
        -h|--help)       usage; exit 0 ;;
        *)               usage; exit 2 ;;
    esac
done

fail() {
    echo "FAIL lockstep: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
case $sim in
    both)      simulators="icarus verilator" ;;
    icarus)    simulators=icarus ;;
    verilator) simulators=verilator ;;
    *)         usage; exit 2 ;;
esac
for number in "$seed" "$cycles" "$icarus_cycles"; do
    [[ $number =~ ^[0-9]+$ ]] || fail "$number is not a whole number"
done
[ "$seed" -ge 1 ] || fail "the seed must be 1 or more"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
tools="patch python3 timeout"
case " $simulators " in *" icarus "*) tools="$tools iverilog vvp" ;; esac
case " $simulators " in *" verilator "*) tools="$tools verilator make" ;; esac
for tool in $tools; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "RTL folder $rtl is missing"
[ -d "$ref" ] || fail "reference folder $ref is missing"
if [ -n "$patch_file" ] && [ ! -f "$patch_file" ]; then
    fail "patch $patch_file is missing"
fi
if [ "$ref_patch" != none ] && [ ! -f "$ref_patch" ]; then
    fail "reference patch $ref_patch is missing"
fi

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
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "kit model $model is missing"
done

mkdir -p "$work"
rm -rf "$work/test" "$work/ref" "$work/icarus" "$work/verilator"
mkdir -p "$work/test" "$work/ref"

# ----------------------------------------------------------------------------
# RTL under test, with the fault patch
# ----------------------------------------------------------------------------
cp -r "$rtl" "$work/test/rtl"
if [ -n "$patch_file" ]; then
    if ! patch -p1 --batch --fuzz=0 -d "$work/test" < "$patch_file" > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        fail "patch $patch_file does not apply to $rtl"
    fi
    echo "INFO patched $rtl with $patch_file"
fi

# ----------------------------------------------------------------------------
# Reference RTL, with the reset-crossing mends, every module and package renamed
# ----------------------------------------------------------------------------
# The two copies define the same names, so every name that a reference file
# defines takes the prefix ref_, as a whole word, wherever it appears there.
cp -r "$ref" "$work/ref/rtl"
if [ "$ref_patch" != none ]; then
    if ! patch -p1 --batch --fuzz=0 -d "$work/ref" < "$ref_patch" > "$work/ref_patch.log" 2>&1; then
        cat "$work/ref_patch.log"
        fail "reference patch $ref_patch does not apply to $ref"
    fi
    echo "INFO patched $ref with $ref_patch"
fi
names=$(sed -nE 's/^[[:space:]]*(module|package|interface)[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\2/p' \
        "$work"/ref/rtl/*.sv | sort -u)
[ -n "$names" ] || fail "no module found in $ref"
pattern=$(echo "$names" | paste -sd '|')
sed -i -E "s/\\b($pattern)\\b/ref_\\1/g" "$work"/ref/rtl/*.sv
grep -q "^module ref_nyasa_aoc\\b" "$work"/ref/rtl/*.sv || fail "no top module nyasa_aoc in $ref"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The files of design.json first, in its order, then any other source there
ordered=$(python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("design.json"))["files"]))') \
    || fail "design.json cannot be read"
source_list() {
    local folder=$1 file
    for file in $ordered; do
        [ -f "$folder/$file" ] && echo "$folder/$file"
    done
    for file in "$folder"/*.sv; do
        case " $ordered " in
            *" $(basename "$file") "*) ;;
            *) echo "$file" ;;
        esac
    done
}
mapfile -t sources < <(source_list "$work/test/rtl"; source_list "$work/ref/rtl")
sources=(tests/lockstep/lockstep_tb.sv "${sources[@]}" "${models[@]}")

# ----------------------------------------------------------------------------
# Verdict of one simulation
# ----------------------------------------------------------------------------
# Writes one line to the verdict file. An assertion of either copy that fires
# once the first reset has acted is a failure too.
judge() {
    local name=$1 folder=$2 status=$3 assertions=$4 seconds=$5 summary
    summary=$(grep "^LOCKSTEP " "$folder/sim.log" | tail -n 1)
    grep -e "^INFO " -e "^LOCKSTEP MISMATCH" -e "^LOCKSTEP UNKNOWN" "$folder/sim.log" | sed "s/^/$name: /"
    if [ "$assertions" -gt 0 ]; then
        echo "$name: RTL assertions fired $assertions times ($folder/sim.log)"
    fi
    if [ "$status" -eq 0 ] && [ "$assertions" -eq 0 ] && [[ $summary == "LOCKSTEP PASS"* ]]; then
        echo "PASS $name, $seconds s:${summary#LOCKSTEP PASS}" > "$folder/verdict"
    elif [ -n "$summary" ]; then
        echo "FAIL $name, $seconds s:${summary#LOCKSTEP FAIL}" > "$folder/verdict"
    else
        echo "FAIL $name: no verdict, exit status $status ($folder/sim.log)" > "$folder/verdict"
    fi
    grep "^TOTALS " "$folder/sim.log" | tail -n 1 > "$folder/totals"
}

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the kit's macro models without timing checks, whose
# delayed pins Icarus does not drive.
run_icarus() {
    local folder=$work/icarus start=$SECONDS status assertions
    mkdir -p "$folder"
    : > "$folder/totals"
    if ! iverilog -g2012 -DFUNCTIONAL -s lockstep_tb -o "$folder/lockstep_tb.vvp" "${sources[@]}" \
            > "$folder/compile.log" 2>&1; then
        grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" \
            -e "cannot be synthesized in an always_ff" "$folder/compile.log"
        echo "FAIL Icarus: the sources do not compile ($folder/compile.log)" > "$folder/verdict"
        return
    fi
    timeout 1800 vvp -n "$folder/lockstep_tb.vvp" +seed="$seed" +cycles="$icarus_cycles" +bist_runs=0 \
        +reset_spacing=1500 > "$folder/sim.log" 2>&1
    status=$?
    assertions=$(grep -c "^ERROR:" "$folder/sim.log")
    judge Icarus "$folder" "$status" "$assertions" $((SECONDS - start))
}

# ----------------------------------------------------------------------------
# Verilator, two-state
# ----------------------------------------------------------------------------
# Every register starts at a random value of its own, so a register that a
# reset leaves alone differs between the copies where an output sees it. The
# assertions fire at random before the first reset has acted, and are counted
# only from then on.
run_verilator() {
    local folder=$work/verilator start=$SECONDS status armed assertions
    mkdir -p "$folder"
    : > "$folder/totals"
    if ! verilator --binary --timing -j 3 --x-initial unique --x-assign fast -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
            -Wno-ZERODLY -Wno-INITIALDLY \
            --top-module lockstep_tb --Mdir "$folder/obj" "${sources[@]}" > "$folder/build.log" 2>&1; then
        grep "^%Error" "$folder/build.log" | head -n 20
        echo "FAIL Verilator: the sources do not build ($folder/build.log)" > "$folder/verdict"
        return
    fi
    timeout 1800 "$folder/obj/Vlockstep_tb" +seed="$seed" +cycles="$cycles" +bist_runs=3 +reset_spacing=6000 \
        +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+error+limit+1000000 \
        > "$folder/sim.log" 2>&1
    status=$?
    armed=$(awk '/^ARMED /{print $2}' "$folder/sim.log")
    assertions=$(awk -v armed="${armed:-0}" '/Assertion failed/ {
        time = $1; gsub(/[][]/, "", time); if (time / 1000.0 >= armed) count++ }
        END {print count + 0}' "$folder/sim.log")
    judge Verilator "$folder" "$status" "$assertions" $((SECONDS - start))
}

# ----------------------------------------------------------------------------
# Simulate, the two simulators side by side
# ----------------------------------------------------------------------------
pids=()
for simulator in $simulators; do
    "run_$simulator" > "$work/$simulator.out" 2>&1 &
    pids+=($!)
done
wait "${pids[@]}"

verdict=PASS
cycles_total=0
frames_total=0
bist_total=0
resets_total=0
for simulator in $simulators; do
    cat "$work/$simulator.out"
    if [ ! -s "$work/$simulator/verdict" ]; then
        echo "FAIL $simulator: no verdict"
        verdict=FAIL
        continue
    fi
    cat "$work/$simulator/verdict"
    grep -q "^PASS " "$work/$simulator/verdict" || verdict=FAIL
    if read -r _ run_cycles run_frames run_bist run_resets < "$work/$simulator/totals" 2> /dev/null; then
        cycles_total=$((cycles_total + run_cycles))
        frames_total=$((frames_total + run_frames))
        bist_total=$((bist_total + run_bist))
        resets_total=$((resets_total + run_resets))
    fi
done

reference=$ref
[ "$ref_patch" = none ] || reference="$ref patched with $ref_patch"
echo "$verdict lockstep $rtl${patch_file:+ patched with $patch_file} against $reference, seed $seed:" \
     "$cycles_total clk cycles compared, $frames_total frames, $bist_total BIST runs, $resets_total resets"
[ "$verdict" = PASS ]
