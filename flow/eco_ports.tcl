# ==============================================================================
# eco_ports.tcl  A buffer between every signal port and its logic
# ==============================================================================
# Sourced by eco.tcl. The floorplan buffers the ports before the chains are
# stitched, and the stitch then joins scan_in and scan_out ports straight to
# the chain's first and last flip-flops: on run E six scan ports met logic
# with no buffer between. An input port whose net reaches anything but buffer
# or delay cell inputs gets a buffer in front of its loads, and an output port
# whose net is not driven by a buffer or delay cell gets a buffer of its own.
# Antenna diodes stay on the port's side. New nets are listed in
# ::eco_port_nets for the incremental route.

set ::eco_port_nets {}
set port_block  [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
if {$port_master eq "NULL"} {
    error "eco_ports: no master $::env(ECO_PORT_BUFFER)"
}
set core [$port_block getCoreArea]

proc eco_ports_is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc eco_ports_is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# A point inside the core next to the port's pin
proc eco_ports_location {bterm core} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
    return [list $x $y]
}

set inserted 0
foreach bterm [$port_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        if {![eco_ports_is_diode $iterm]} {
            lappend logic $iterm
        }
    }
    if {![llength $logic]} {
        continue
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
        set buffered 1
        foreach iterm $logic {
            if {![eco_ports_is_buffer $iterm]} {
                set buffered 0
            }
        }
    } elseif {$direction eq "OUTPUT"} {
        set buffered 0
        foreach iterm $logic {
            if {[$iterm isOutputSignal] && [eco_ports_is_buffer $iterm]} {
                set buffered 1
            }
        }
    } else {
        continue
    }
    if {$buffered} {
        continue
    }

    set name "eco_port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set buffer  [odb::dbInst_create $port_block $port_master $name]
    set new_net [odb::dbNet_create $port_block "${name}_net"]
    if {$direction eq "INPUT"} {
        foreach iterm $logic {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    } else {
        $bterm disconnect
        $bterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    }
    lassign [eco_ports_location $bterm $core] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_port_nets [$net getName] [$new_net getName]
    incr inserted
    puts "eco_ports: [$bterm getName] ([string tolower $direction]) buffered by $name"
}
puts "eco_ports: $inserted port buffers inserted"
