#!/usr/bin/env bash
# ==============================================================================
# power_estimate.sh  Workload power of a placed or clock-tree database
# ==============================================================================

set -u -o pipefail

usage() {
    cat <<EOF
usage: flow/power_estimate.sh [options]
  --odb FILE        database to estimate (default $odb)
  --workload NAME   bench test that gives the activity (default $workload)
  --out DIR         results folder (default build/power/VARIANT/STAGE/WORKLOAD)
  --threads N       build and OpenROAD threads (default $threads)
EOF
}

cd "$(dirname "$0")/.."

odb=build/flow/results/ihp-sg13g2/nyasa_aoc/base/4_cts.odb
workload=workload
out=""
threads=4

while [ $# -gt 0 ]; do
    case $1 in
        --odb)      odb=$2; shift 2 ;;
        --workload) workload=$2; shift 2 ;;
        --out)      out=$2; shift 2 ;;
        --threads)  threads=$2; shift 2 ;;
        -h|--help)  usage; exit 0 ;;
        *)          usage; exit 2 ;;
    esac
done
out=${out:-build/power/$(basename "$(dirname "$odb")")/$(basename "$odb" .odb)/$workload}

failed=0
pass() { echo "PASS $*"; }
fail() { echo "FAIL $*"; failed=1; }
finish() {
    if [ $failed -eq 0 ]; then
        echo "RESULT power_estimate PASS"
        exit 0
    fi
    echo "RESULT power_estimate FAIL"
    exit 1
}

[ -f "$odb" ] && pass "database $odb" || { fail "database $odb is missing"; finish; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/activity.saif" "$out/instances.tsv" "$out/figures.tsv"

# ------------------------------------------------------------------------------
# Bench files and run arguments
# ------------------------------------------------------------------------------
# The bench takes its sources in the order of design.json, and a test listed
# there runs with its own plusargs (the reset tests carry seeds).
mapfile -t bench_files < <(python3 -c '
import json
bench = json.load(open("design.json"))["bench"]
print("\n".join(bench["files"]))')
read -r -a run_args < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
name = sys.argv[1]
listed = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=" + name]
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]
print(listed[0] if listed else "+test=" + name, "+period_ns=%g" % period)' "$workload")

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------
netlist=$out/nyasa_aoc.v
start=$SECONDS
if ODB=$odb NETLIST=$netlist openroad -no_init -exit tests/gatesim/write_netlist.tcl \
       > "$out/netlist.log" 2>&1 && [ -s "$netlist" ]; then
    grep '^write_netlist:' "$out/netlist.log"
    pass "netlist written in $((SECONDS - start)) s"
else
    tail -5 "$out/netlist.log"
    fail "netlist from $odb (see $out/netlist.log)"
    finish
fi

# The clock gate and the lockup latch come from tests/gatesim/cells.v
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty;
        delete sg13g2_dllrq_1; proc; opt_clean; write_verilog -noattr $out/liberty_cells.v" \
        > /dev/null 2>&1; then
    pass "cell models from $(basename "$liberty")"
else
    fail "cell models from $liberty (see $out/cells.log)"
    finish
fi

# ------------------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------------------
# The netlist names many cells with a leading underscore, which Verilator
# leaves out of the trace unless asked. Gate optimization is off because
# Verilator 5.046 fails an internal check (V3Localize) on this bench once
# tracing is on.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(flow/power_dump.vlt flow/power_dump.sv rtl/nyasa_aoc_pkg.sv "${bench_files[@]}"
         "$netlist" tests/gatesim/cells.v "$out/liberty_cells.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
         "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v")

start=$SECONDS
rm -rf "$out/verilator"
if verilator --binary --timing --trace-saif --trace-underscore -fno-gate -j "$threads" \
       -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
       --top-module power_dump --x-assign unique --x-initial unique \
       -Mdir "$out/verilator" -o bench "${sources[@]}" > "$out/verilator_build.log" 2>&1; then
    pass "Verilator build in $((SECONDS - start)) s"
else
    grep -m5 '%Error' "$out/verilator_build.log"
    fail "Verilator build (see $out/verilator_build.log)"
    finish
fi

start=$SECONDS
"$out/verilator/bench" "${run_args[@]}" +verilator+seed+1 +saif="$out/activity.saif" \
    > "$out/bench.log" 2>&1
status=$?
grep -E '^(FIGURE|BENCH) ' "$out/bench.log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/bench.log" && [ -s "$out/activity.saif" ]; then
    pass "bench ${run_args[*]} on the netlist in $((SECONDS - start)) s," \
         "$(grep -m1 -o '\$finish at [0-9.]*[mun]*s' "$out/bench.log" | cut -d' ' -f3)," \
         "SAIF $(du -m "$out/activity.saif" | cut -f1) MB"
else
    tail -5 "$out/bench.log"
    fail "bench ${run_args[*]} on the netlist (exit $status, see $out/bench.log)"
    finish
fi
rm -rf "$out/verilator"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
start=$SECONDS
if ODB=$odb OUT=$out SAIF=$out/activity.saif SAIF_SCOPE=power_dump/bench/dut \
       openroad -no_init -threads "$threads" -exit flow/power_estimate.tcl \
       > "$out/power.log" 2>&1; then
    grep '^power_estimate:' "$out/power.log"
    pass "power in $((SECONDS - start)) s, table $out/instances.tsv"
else
    grep -E '^power_estimate:|Error' "$out/power.log" | tail -12
    fail "power (see $out/power.log)"
fi

finish
