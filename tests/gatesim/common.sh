# ==============================================================================
# common.sh  Shared steps of the gate-level run scripts
# ==============================================================================
# Sourced after option parsing, with odb, chains, work, faults, b_fault
# and result_label set.

failed=0

pass() { echo "PASS $*"; }
fail() { echo "FAIL $*"; failed=1; }

finish() {
    if [ $failed -eq 0 ]; then
        echo "RESULT $result_label PASS"
        exit 0
    fi
    echo "RESULT $result_label FAIL"
    exit 1
}

# Inputs
[ -f "$odb" ]    && pass "database $odb" || fail "database $odb is missing"
[ -f "$chains" ] && pass "chain file $chains" || fail "chain file $chains is missing"

# Stuck cells as the bench's plusargs, the word address in hex
fault_args=()
for fault in "${faults[@]}"; do
    IFS=: read -r fault_macro fault_addr fault_bit fault_value <<<"$fault"
    fault_args+=("+fault${#fault_args[@]}=$fault_macro:$(printf %x $((fault_addr))):$fault_bit:$fault_value")
done

# Port-B fault of the command memory, as the bench's plusarg
b_fault_args=()
if [ -n "${b_fault:-}" ]; then
    b_fault_args+=("+b_fault=$b_fault")
fi

# Writes $netlist from $odb, with the chain edits of $1 (break) and $2 (open)
write_netlist() {
    local start=$SECONDS
    rm -f "$netlist"
    if ODB=$odb NETLIST=$netlist CHAIN_FILE=$chains BREAK_CHAIN=$1 OPEN_CHAIN=$2 \
           openroad -no_init -exit "$tests/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
       && [ -s "$netlist" ]; then
        grep '^write_netlist:' "$work/write_netlist.log"
        pass "netlist written from $odb in $((SECONDS - start)) s"
    else
        tail -5 "$work/write_netlist.log"
        fail "netlist written from $odb (see $work/write_netlist.log)"
        finish
    fi
}
