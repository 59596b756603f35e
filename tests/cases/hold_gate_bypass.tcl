# ==============================================================================
# hold_gate_bypass.tcl  Database with the test-mode hold of u_map A_MEN removed
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# The gate that drives A_MEN of the map macro takes the functional enable on
# its inverted input and test_mode on the other
set macro [$block findInst u_map.u_sram]
if {$macro eq "NULL"} {
    error "hold_gate_bypass: no u_map.u_sram in $::env(ODB)"
}
set pin  [$macro findITerm A_MEN]
set gate ""
foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
if {$gate eq "" || [$gate findITerm B_N] eq "NULL"} {
    error "hold_gate_bypass: A_MEN of u_map.u_sram is not driven by a hold gate"
}

# The macro pin takes the functional enable directly
set enable [[$gate findITerm B_N] getNet]
$pin disconnect
$pin connect $enable
puts "hold_gate_bypass: A_MEN of u_map.u_sram now bypasses [$gate getName]"

write_db $::env(OUTPUT)
