# Netlist walks

# Return the scan flops that a reset pin reaches through logic alone.
proc reset_first_stages {block} {
    set first_stages {}
    foreach port {rst_n axi_rst_n} {
        set nets [list [[$block findBTerm $port] getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[string match SDF* [[$inst getMaster] getName]]} {
                        lappend first_stages [$inst getName]
                    } elseif {![[$inst getMaster] isSequential]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $first_stages
}

# Return 1 for a buffer or an inverter, by the Liberty function, since repair also uses the clock inverters.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater_masters($master)]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set ::repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] \
            || [get_property $cell is_inverter])}]
    }
    return $::repeater_masters($master)
}

# Return the instances on a net and below it through repeaters.
proc loads_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[loads_below [[$inst findITerm Y] getNet]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

# Return 1 if a net comes from an input port through repeaters alone.
proc from_input_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}
