# Earlier clock for port registers

# A register that takes an input port through its port buffer alone misses hold by about 30 ps at the fast
# corner: the port's minimum budget of 0 counts from the reference register's early arrival, and the capture clock
# comes late by the derate, with no common clock path to credit. Hang each clock gate whose registers mostly take
# input ports on its leaf buffer's input through a small buffer, which clocks them about 12 ps earlier at both
# corners after the tree, and 4 to 6 ps on extracted wires. A whole level, about 30 ps at the slow corner, would
# come too near the port registers' skew limit.
set block [ord::get_db_block]
source [file join [file dirname [info script]] netlist_walk.tcl]

# Hang the gates of port registers one buffer higher through one small buffer, or as many levels higher through as
# many small buffers as PORT_REGISTER_LEVELS and PORT_REGISTER_BUFFERS give.
set levels 1
if {[info exists ::env(PORT_REGISTER_LEVELS)]} {
    set levels $::env(PORT_REGISTER_LEVELS)
}
set buffers 1
if {[info exists ::env(PORT_REGISTER_BUFFERS)]} {
    set buffers $::env(PORT_REGISTER_BUFFERS)
}
set advanced 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers 0
    set port_fed 0
    foreach inst [loads_below [[$gate findITerm GCLK] getNet]] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        incr registers
        incr port_fed [from_input_port [$data getNet]]
    }
    if {$port_fed * 2 <= $registers} continue
    set clock [$gate findITerm CLK]
    set upper [$clock getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$upper getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
    }
    if {$upper eq [$clock getNet]} continue
    $clock disconnect
    $clock connect $upper
    lassign [$clock getAvgXY] ok x y
    for {set count 0} {$count < $buffers} {incr count} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $clock] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_register_clock \
            -net_name port_register_clock]
        set_dont_touch $buffer
    }
    incr advanced
    puts "port_register_advance: [$gate getName], $port_fed of $registers registers from ports, on [$upper getName]"
}
puts "port_register_advance: $advanced clock gates of port registers hung higher"
