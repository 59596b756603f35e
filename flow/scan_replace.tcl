# ==============================================================================
# scan_replace.tcl  Mux-D scan flops in place of every register
# ==============================================================================

# Runs before the grid is built, because scan_replace crashes on IHP once
# power straps exist. Chains are stitched after global placement.
set block [ord::get_db_block]

proc count_registers {block} {
    set plain 0
    set scan 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_*df* [$master getName]]} continue
        if {[$master findMTerm SCD] ne "NULL"} {
            incr scan
        } else {
            incr plain
        }
    }
    return [list $plain $scan]
}

lassign [count_registers $block] plain scan
puts "scan_replace: $plain plain and $scan scan registers before"

scan_replace

lassign [count_registers $block] plain scan
puts "scan_replace: $plain plain and $scan scan registers after"
if {$plain > 0} {
    error "scan_replace: $plain registers have no scan twin"
}
