# ==============================================================
# common.tcl   Arrival, location and clock-path procedures
# ==============================================================

proc arrival_pair {pin clock} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {{} {}} }
    list $early $late
}

proc point_um {point} {
    format "(%.2f, %.2f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
}

proc box_um {box} {
    format "(%.2f, %.2f)-(%.2f, %.2f)" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Clock buffers and gates on a path, with their placement and arrival
proc clock_chain {path} {
    global block
    set chain {}
    foreach pin [lreverse [lmap p [$path pins] {get_full_name $p}]] {
        if {![regexp {^(.*)/(Y|GCLK)$} $pin -> name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lappend chain "$name [[$inst getMaster] getName] [point_um [$inst getLocation]]"
    }
    join $chain " > "
}
