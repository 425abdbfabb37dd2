# ==============================================================
# decap.tcl   Decap cells in the row gaps before detailed routing
# ==============================================================
# Sourced by route.tcl after global routing and antenna repair. The
# router then sees the decap cells' M1 shapes as blockages; placed
# after detailed routing they could break spacing to its wires.
# Each gap takes the widest decap cell that fits, again and again;
# what is left (under four sites, the width of DECAPx1) takes
# fillers after detailed routing, as in the released blocks.

set decap_block [ord::get_db_block]
set decap_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set decap_db    [ord::get_db]

set decap_masters {}
foreach name {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
              DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R} {
    set master [$decap_db findMaster $name]
    if {$master eq "NULL"} {
        error "decap: no master $name"
    }
    lappend decap_masters $master
}

# --------------------------------------------------------------
# Occupied spans of every row height
# --------------------------------------------------------------
array set taken {}
set tall {}
set row_height [[[lindex [$decap_block getRows] 0] getSite] getHeight]
foreach inst [$decap_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    if {[$box dy] > $row_height} {
        lappend tall $box
    }
}

# Macros and other cells taller than a row cover every row they span
set row_heights {}
foreach row [$decap_block getRows] {
    lappend row_heights [[$row getBBox] yMin]
}
foreach box $tall {
    foreach row_y [lsort -integer -unique $row_heights] {
        if {$row_y > [$box yMin] - $row_height && $row_y < [$box yMax] && $row_y != [$box yMin]} {
            lappend taken($row_y) [list [$box xMin] [$box xMax]]
        }
    }
}

# --------------------------------------------------------------
# Fill the gaps of each row
# --------------------------------------------------------------
set decap_index 0
array set decap_count {}
set decap_area 0
foreach row [$decap_block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set orient [$row getOrient]
    set spans {}
    if {[info exists taken($row_y)]} {
        foreach span $taken($row_y) {
            lassign $span start end
            if {$end > [$box xMin] && $start < [$box xMax]} {
                lappend spans $span
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list [$box xMax] [$box xMax]]

    set x [$box xMin]
    foreach span $spans {
        lassign $span start end
        set start [expr {min($start, [$box xMax])}]
        while {$start - $x >= [[lindex $decap_masters end] getWidth]} {
            foreach master $decap_masters {
                if {[$master getWidth] <= $start - $x} break
            }
            set name DECAP_$decap_index
            incr decap_index
            set inst [odb::dbInst_create $decap_block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            set master_name [$master getName]
            if {![info exists decap_count($master_name)]} {
                set decap_count($master_name) 0
            }
            incr decap_count($master_name)
            set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
            set x [expr {$x + [$master getWidth]}]
        }
        if {$end > $x} {
            set x $end
        }
    }
    # The site grid holds: widths are whole sites
    if {($x - [$box xMin]) % $site_width} {
        error "decap: row at $row_y left off the site grid"
    }
}
global_connect
check_placement -verbose

set summary [open $env(ROUTE_DIR)/decap.txt w]
foreach name [lsort [array names decap_count]] {
    puts $summary [format "%-24s %12d" $name $decap_count($name)]
}
puts $summary [format "%-24s %12d" decap_cells $decap_index]
puts $summary [format "%-24s %12.1f" decap_area_um2 [expr {double($decap_area) / $decap_dbu / $decap_dbu}]]
close $summary
puts "decap: $decap_index cells"
