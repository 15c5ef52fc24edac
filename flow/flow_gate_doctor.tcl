# Doctored database for the flow gate's selftest

read_db $::env(DOCTOR_DB)
set block [ord::get_db_block]

# Take the wires off one output net.
odb::dbWire_destroy [[$block findNet dst_valid] getWire]
puts "flow_gate_doctor: wires of dst_valid removed"

# Hang one macro's write clock pin on the branch net of its gate, as a relaxed branch step would.
if {$::env(DOCTOR_MACRO_CLOCK) ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} break
    }
    set pin [$inst findITerm wclk]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set branch [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    [$pin getNet] setDoNotTouch 0
    $branch setDoNotTouch 0
    $pin disconnect
    $pin connect $branch
    puts "flow_gate_doctor: [$inst getName]/wclk hung on [$branch getName]"
}

write_db $::env(DOCTOR_OUT)
