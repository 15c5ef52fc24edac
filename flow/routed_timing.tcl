# Routed design at one corner on given wires, with the sign-off's port conditions where asked

# libraries of the corner and the routed design
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
read_db $::env(TIMING_DB)

# Read the wires before the constraints, so that each port budget counts from the register nearest the mean clock
# arrival on extracted wires, as in the sign-off, and not from one chosen without wires.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(SIGNOFF_TIMING_TCL)] && $::env(SIGNOFF_TIMING_TCL) ne ""} {
    source $::env(SIGNOFF_TIMING_TCL)
}
