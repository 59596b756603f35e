#!/usr/bin/env bash
# ==============================================================================
# run.sh  Gate-level BIST and scan shift runs on the layout netlist
# ==============================================================================

set -u -o pipefail

usage() {
    cat <<EOF
usage: tests/gatesim/run.sh [options]
  --odb FILE           database to simulate (default $odb)
  --chains FILE        chain file written by the flow (default scan_chains.txt beside the database)
  --work DIR           scratch folder (default $work)
  --only scan|bist|hold
                       run one test only, or the hold test, which checks the
                       macro contents through a scan test and is not run by default
  --simulator NAME     icarus or verilator only
  --fault M:A:B:V      stick bit B of word A of macro M at V in the BIST run, and
                       expect the engine to report it (up to four times)
  --b-fault K:B:V      stick bit B of port B's output (K dout) or address (K addr)
                       of u_cmd at V in the BIST run, and expect the engine to
                       report u_cmd at the first failing read of its March order
  --captures N         capture pulses of the hold test (default 3)
  --break-chain N      bypass one register of chain N in the netlist
  --open-chain N       leave one scan input of chain N unconnected
  --seed N             Verilator random start (default $seed)
  --threads N          build threads (default $threads)
EOF
}

cd "$(dirname "$0")/../.."

odb=build/flow/results/ihp-sg13g2/nyasa_aoc/base/6_final.odb
chains=""
work=build/tests/gatesim
only=""
simulator=""
faults=()
b_fault=""
captures=3
break_chain=""
open_chain=""
seed=1
threads=4

while [ $# -gt 0 ]; do
    case $1 in
        --odb)         odb=$2; shift 2 ;;
        --chains)      chains=$2; shift 2 ;;
        --work)        work=$2; shift 2 ;;
        --only)        only=$2; shift 2 ;;
        --simulator)   simulator=$2; shift 2 ;;
        --fault)       faults+=("$2"); shift 2 ;;
        --b-fault)     b_fault=$2; shift 2 ;;
        --captures)    captures=$2; shift 2 ;;
        --break-chain) break_chain=$2; shift 2 ;;
        --open-chain)  open_chain=$2; shift 2 ;;
        --seed)        seed=$2; shift 2 ;;
        --threads)     threads=$2; shift 2 ;;
        -h|--help)     usage; exit 0 ;;
        *)             usage; exit 2 ;;
    esac
done
chains=${chains:-$(dirname "$odb")/scan_chains.txt}
case "$only" in
    ""|scan|bist|hold) ;;
    *) usage; exit 2 ;;
esac
case "$simulator" in
    ""|icarus|verilator) ;;
    *) usage; exit 2 ;;
esac

result_label=gatesim
tests=$(pwd)/tests/gatesim
source "$tests/common.sh"
[ $failed -eq 0 ] || finish

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Every run reads one copy, in case the flow rewrites the file meanwhile
[ "$chains" -ef "$work/scan_chains.txt" ] || cp "$chains" "$work/scan_chains.txt"
chains=$work/scan_chains.txt

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------
netlist=$work/nyasa_aoc.v
rm -f "$work/liberty_cells.v"
write_netlist "$break_chain" "$open_chain"

# The clock gate and the lockup latch come from cells.v
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty;
        delete sg13g2_dllrq_1; proc; opt_clean; write_verilog -noattr $work/liberty_cells.v" >/dev/null 2>&1; then
    pass "cell models from $(basename "$liberty")"
else
    fail "cell models from $liberty (see $work/cells.log)"
    finish
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$tests/gatesim_tb.sv" "$netlist" "$tests/cells.v" "$work/liberty_cells.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
         "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v")

# Prints the bench's own result lines and fails unless it passed and exited 0
run_bench() {
    local name=$1
    shift
    local log=$work/$name.log
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|INFO|RESULT) ' "$log" | grep -v '^RESULT' | sed "s/^\([A-Z]*\) /\1 $name: /"
    if [ $status -eq 0 ] && grep -q '^RESULT PASS' "$log"; then
        pass "$name finished in $((SECONDS - start)) s"
    else
        fail "$name (exit $status, see $log)"
    fi
}

# ------------------------------------------------------------------------------
# Four-state runs (Icarus)
# ------------------------------------------------------------------------------
# The scan run starts with every register unknown and never resets it, so an
# unknown bit on scan_out after the flush shows a break in the chain.
if [ -z "$simulator" ] || [ "$simulator" = icarus ]; then
    start=$SECONDS
    if iverilog -g2012 -DFUNCTIONAL -s gatesim_tb -o "$work/gatesim.vvp" "${sources[@]}" \
           > "$work/icarus_build.log" 2>&1; then
        pass "Icarus build in $((SECONDS - start)) s"
        if [ -z "$only" ] || [ "$only" = scan ]; then
            run_bench scan_icarus vvp -n "$work/gatesim.vvp" +scan +chains="$chains"
        fi
        if [ -z "$only" ] || [ "$only" = bist ]; then
            run_bench bist_icarus vvp -n "$work/gatesim.vvp" +bist "${fault_args[@]}" "${b_fault_args[@]}"
        fi
        if [ "$only" = hold ]; then
            run_bench hold_icarus vvp -n "$work/gatesim.vvp" +hold +chains="$chains" +captures="$captures"
        fi
    else
        tail -5 "$work/icarus_build.log"
        fail "Icarus build (see $work/icarus_build.log)"
    fi
fi

# ------------------------------------------------------------------------------
# Two-state run from a random start (Verilator)
# ------------------------------------------------------------------------------
if [ -z "$simulator" ] || [ "$simulator" = verilator ]; then
    case $only in
        scan) selected="+scan" ;;
        bist) selected="+bist" ;;
        hold) selected="+hold" ;;
        *)    selected="+bist +scan" ;;
    esac
    start=$SECONDS
    if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
           -DFUNCTIONAL --top-module gatesim_tb --x-assign unique --x-initial unique \
           -Mdir "$work/verilator" -o gatesim "${sources[@]}" \
           > "$work/verilator_build.log" 2>&1; then
        pass "Verilator build in $((SECONDS - start)) s"
        run_bench verilator "$work/verilator/gatesim" $selected +chains="$chains" +captures="$captures" \
            "${fault_args[@]}" "${b_fault_args[@]}" \
            +verilator+rand+reset+2 +verilator+seed+"$seed"
    else
        tail -5 "$work/verilator_build.log"
        fail "Verilator build (see $work/verilator_build.log)"
    fi
fi

finish
