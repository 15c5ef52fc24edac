# Clock tree finish

set flow_dir [file dirname [info script]]
source [file join $flow_dir macro_clock_branch.tcl]
source [file join $flow_dir clock_arrival.tcl]
if {[info exists ::env(PORT_REGISTER_TARGET)]} {
    source [file join $flow_dir port_register_balance.tcl]
} else {
    source [file join $flow_dir port_register_advance.tcl]
}

# Time the ports from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Put one buffer between a clock port and the given pins of its net, and return the buffer's input.
proc delay_tree {port loads} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name ${port}_delay \
        -net_name ${port}_delay]
    lappend ::delay_cells $buffer
    estimate_parasitics -placement
    return [get_pins [get_full_name $buffer]/A]
}

# Return the pins on a clock port's net, less those given.
proc port_loads {port {except {}}} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin direction] eq "input" && [get_full_name [$pin instance]] ni $except} {
            lappend loads $pin
        }
    }
    return $loads
}

# Delay the register tree of clk until the macro branch leads the bank write and candidate registers by 50 ps at
# the fast corner, so that the macro inputs meet their 50 ps of hold without delay cells.
set ::delay_cells {}
set groups [clock_pin_groups]
set loads [port_loads clk [get_full_name [get_cells macro_clock_root*]]]
for {set step 0} {$step < 8} {incr step} {
    set registers [lindex [arrival_summary [dict get $groups "clk bank write and candidate registers"] clk fast] 2]
    set macros [lindex [arrival_summary [dict get $groups "clk macro clock pins"] clk fast] 3]
    puts [format "clock_tree: macro branch leads by %.1f ps at the fast corner" [expr {$registers - $macros}]]
    if {$registers - $macros >= 50.0} break
    set loads [delay_tree clk $loads]
}

# Delay the axi_clk tree until it meets clk at the register block, to within half a buffer at the slow corner.
set loads [port_loads axi_clk]
set half_buffer 10.0
for {set step 0} {$step < 16} {incr step} {
    set core [lindex [arrival_summary [dict get $groups "clk register block"] clk slow] 2]
    set axi [lindex [arrival_summary [dict get $groups "axi_clk register block"] axi_clk slow] 2]
    set gap [expr {$core - $axi}]
    puts [format "clock_tree: axi_clk %.1f ps ahead of clk at the register block, slow corner" $gap]
    if {$step > 0} {
        set half_buffer [expr {($gap_before - $gap) / 2.0}]
    }
    if {$gap < $half_buffer} break
    set gap_before $gap
    set loads [delay_tree axi_clk $loads]
}

# Hold the delay buffers, so that repair keeps the offsets.
foreach buffer $::delay_cells {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
}

# Stitch the chains by clock leaf and build the scan enable tree on the cells' places after the tree, then
# legalize the new buffers.
source [file join $flow_dir scan_leaf_order.tcl]
source [file join $flow_dir scan_enable_tree.tcl]
detailed_placement
estimate_parasitics -placement

# Free the hold buffer cells, which the bar on every *xp* cell also takes out, so that hold is mended with one
# delay cell where it took several buffers (13,625 hold buffers at the tree in run r09, 9,145 with them).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# With the sign-off's timing, repair against its port conditions and extraction margins, which the later stages
# read from this stage's constraints.
if {[info exists ::env(SIGNOFF_TIMING_TCL)] && $::env(SIGNOFF_TIMING_TCL) ne ""} {
    source $::env(SIGNOFF_TIMING_TCL)
}

# repair at both corners, then legalize
repair_timing_helper
detailed_placement
