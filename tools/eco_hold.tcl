# Hold or setup ECO at one corner

# With both corners in one session, each port budget counts from one register that suits both corners, which at the
# fast corner arrives up to 16 ps after the mean and hides hold misses at the input ports. The sign-off times one
# corner a session, so hold is mended here the same way, on the routed database, before fill, one corner a run
# (ECO_CORNER, fast or slow).
set platform $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)
set library_corner [dict get {fast FF slow SS} $corner]

# libraries of the corner
define_corners $corner
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_DB)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Add the level's own margins at the corners named in ECO_MARGIN_CORNERS: the fast corner's hold margins, and with
# the sign-off's timing the slow corner's too. The sign-off's port conditions count from clock arrivals on extracted
# wires, so with ECO_EXTRACT_FIRST the routed design is extracted ahead of them; without wires the arrivals came out
# 70 to 140 ps early and every port budget with them (run r34).
set extraction [list -ext_model_file $platform/rcx_patterns.rules -exact]
set margin_corners [expr {[info exists ::env(ECO_MARGIN_CORNERS)] ? $::env(ECO_MARGIN_CORNERS) : "fast"}]
if {[info exists ::env(ECO_HOLD_MARGIN_TCL)] && $::env(ECO_HOLD_MARGIN_TCL) ne "" && $corner in $margin_corners} {
    if {[info exists ::env(ECO_EXTRACT_FIRST)] && $::env(ECO_EXTRACT_FIRST)} {
        extract_parasitics {*}$extraction -for_timing
    }
    source $::env(ECO_HOLD_MARGIN_TCL)
}

# Repair hold with a margin, route the changed nets again and extract once more. With ECO_SETUP_MARGIN set, the
# session repairs setup instead, with rounds for any gain, keeping the corner's hold; the hold ECOs cost the slow
# corner some setup where they moved neighbours.
set routing [list -bottom_routing_layer M2 -top_routing_layer M7]
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 0 -all_gains -more_rounds -skip_design \
        -extract_args $extraction -route_args $routing
} else {
    repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design -extract_args $extraction \
        -route_args $routing
}
write_db $::env(ECO_DB)
