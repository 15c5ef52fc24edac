# Before the tree, speed grade

source [file join [file dirname [info script]] macro_clock_detach.tcl]
source [file join [file dirname [info script]] egress_gate_size.tcl]
