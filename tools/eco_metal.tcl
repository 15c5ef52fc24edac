# Metal-only change on a routed database

# The change comes as a recipe of gates and pin moves (scripts/eco1_recipe.py). Each gate is made of a free spare
# of its kind from the cluster nearest its group's nets, whose inputs are cut from the cluster's tie net. No cell
# is added, removed, moved or resized, and only the nets whose pins change are routed again.
set platform $::env(PLATFORM_DIR)

# libraries of the slow corner
define_corners slow
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Read the recipe
set gates {}
set moves {}
set handle [open $::env(ECO_RECIPE)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        gate {lappend gates [lrange $line 1 end]}
        move {lappend moves [lrange $line 1 end]}
        default {error "eco_metal: unknown recipe line: $line"}
    }
}
close $handle
puts "eco_metal: [llength $gates] gates and [llength $moves] pin moves in the recipe"

# Record every cell's master, place and orientation
proc placement_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $record
}
set before [placement_record $block]
puts "eco_metal: [dict size $before] cells before the change"

# Collect the free spare gates of each cluster
set spare_pattern {^spare_(\w+_\d\d)_([a-z0-9]+)_\d+$}
set free {}
set centres {}
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> cluster kind]} continue
    if {$kind eq "tie" || [[$inst getMaster] isSequential]} continue
    set tie [$block findNet spare_${cluster}_low]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {set unused 0}
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {set unused 0}
    }
    lassign [$inst getLocation] x y
    dict lappend centres $cluster [list $x $y]
    if {$unused} {
        dict lappend free $cluster $inst
    }
}
dict for {cluster points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set free_before 0
dict for {cluster insts} $free {incr free_before [llength $insts]}
puts "eco_metal: $free_before free spare gates in [dict size $centres] clusters"

# Find the nets of a name, and the middle of the cells that drive a group's existing nets
proc recipe_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    return $net
}
set anchors {}
foreach gate $gates {
    lassign $gate group name family
    foreach {pin net_name} [lrange $gate 3 end] {
        if {[string match eco1_* $net_name]} continue
        set driver [[recipe_net $block $net_name] getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco_metal: net $net_name has no driver"
        }
        dict lappend anchors $group [[$driver getInst] getLocation]
    }
}

# Take each gate from the nearest cluster that still has a free spare of its kind
set chosen {}
foreach gate $gates {
    lassign $gate group name family
    set points [dict get $anchors $group]
    set anchor_x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set anchor_y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance 0
    dict for {cluster insts} $free {
        lassign [dict get $centres $cluster] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        foreach inst $insts {
            if {![string match -nocase "${family}x*" [[$inst getMaster] getName]]} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_cluster $cluster
                set best_distance $distance
            }
            break
        }
    }
    if {$best eq ""} {
        error "eco_metal: no free spare $family left for $name"
    }
    dict set free $best_cluster [lsearch -all -inline -not -exact [dict get $free $best_cluster] $best]
    dict set chosen $name [list $best $best_cluster $group $family]
    puts [format "eco_metal: %s %s from %s, %s, %.1f um from its group's nets" $name $family $best_cluster \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Open the edit session, then rewire the spares and move the pins
follow_edits
foreach gate $gates {
    lassign $gate group name family
    if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
    }
}
set touched {}
foreach gate $gates {
    lassign $gate group name family
    set inst [lindex [dict get $chosen $name] 0]
    regexp $spare_pattern [$inst getName] -> cluster
    set tie [$block findNet spare_${cluster}_low]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    foreach {pin net_name} [lrange $gate 3 end] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_metal: [[$inst getMaster] getName] has no pin $pin"
        }
        $iterm connect [recipe_net $block $net_name]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_metal: input [$iterm getName] of $name left open"
        }
        if {[$iterm isOutputSignal]} {
            $iterm connect [recipe_net $block $name]
        }
    }
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend touched $inst
}
foreach move $moves {
    lassign $move inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [recipe_net $block $net_name]
    lappend touched $inst
    puts "eco_metal: $inst_name/$pin moved from $old to $net_name"
}

# Hold every changed cell in place while the router places what changed
foreach inst $touched {
    $inst setPlacementStatus LOCKED
}
set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(ECO_OUT)/eco_drc.rpt] -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco_metal: routed, $result"
foreach inst $touched {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 4]
}
if {[dict get $result violations] != 0} {
    error "eco_metal: [dict get $result violations] routing violations after the change"
}

# Check that no cell was added, removed, moved, flipped or resized
set after [placement_record $block]
if {[dict size $after] != [dict size $before]} {
    error "eco_metal: [dict size $before] cells before the change and [dict size $after] after"
}
set changed 0
dict for {name record} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $record} {
        puts "eco_metal: cell $name changed: $record"
        incr changed
    }
}
if {$changed} {
    error "eco_metal: $changed cells were added, moved or resized"
}
puts "eco_metal: [dict size $after] cells, none added, removed, moved or resized"

# Report the spares used by cluster and those left in each region
set used {}
dict for {name choice} $chosen {
    lassign $choice inst cluster
    dict incr used $cluster
}
dict for {cluster count} $used {
    puts "eco_metal: cluster $cluster gave $count gates"
}
set left {}
dict for {cluster insts} $free {
    regexp {^(\w+)_\d\d$} $cluster -> region
    dict incr left $region [llength $insts]
}
dict for {region count} $left {
    puts "eco_metal: region $region has $count free spare gates left"
}

write_db $::env(ECO_OUT)/6_final.odb
write_def $::env(ECO_OUT)/6_final.def
puts "eco_metal: written to $::env(ECO_OUT)"
