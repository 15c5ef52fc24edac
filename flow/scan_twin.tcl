# Scan twins of the kit's flops

# Return the scan flop that replaces a plain flop master, or an empty string.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Return the area of a standard cell after the scan swap, in um2.
proc scan_cell_area {inst} {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
