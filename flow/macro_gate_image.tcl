# Picture of the macro clock gates

# views and routed design
source [file join [file dirname [info script]] image_views.tcl]
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Find the nets from the gates to the macro clock pins.
set gate_nets {}
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set net [[$inst findITerm $pin] getNet]
        lappend gate_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend gates [[$iterm getInst] getName]
            }
        }
    }
}
if {[llength $gates] != 64} {
    error "macro_gate_image: [llength $gates] gates found on 64 macro clock pins"
}

# Keep the wires of the gate nets and of the branch that clocks the gates.
foreach net [$block getNets] {
    if {$net in $gate_nets || [string match macro_clock* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Take every other row cell out of the picture's copy, so that the gates and the branch buffers stand alone.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getName] in $gates || [string match macro_clock* [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
set area $::env(IMAGE_AREA)
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(IMAGE_FILE)
puts "macro_gate_image: [llength $gates] gates and their nets in [join $area { }] um"
