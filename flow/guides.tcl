# ==============================================================
# guides.tcl   Regions for the two transmit stages
# ==============================================================
# The first transmit stage is held to a strip at the top of the
# central band, below the bus pins, and the second to a strip at
# the bottom, so that only the stage-to-stage hop crosses the
# logic. Other cells may share the strips.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Band edges from the macro rows, bus span from the pins
set band_top    [$core yMax]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { set band_top [expr {min($band_top, [$box yMin])}] }
    if {[$box yMin] == [$core yMin]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
}
set bus_west [$core xMax]
set bus_east [$core xMin]
foreach bterm [$block getBTerms] {
    if {![string match txb_in_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set bus_west [expr {min($bus_west, [$box xMin])}]
    set bus_east [expr {max($bus_east, [$box xMax])}]
}

set margin [ord::microns_to_dbu 1.0]
set depth  [ord::microns_to_dbu $env(TXB_STRIP_UM)]
set strips [dict create \
    stage1 [list $bus_west [expr {$band_top - $margin - $depth}] $bus_east [expr {$band_top - $margin}]] \
    stage2 [list $bus_west [expr {$band_bottom + $margin}] $bus_east [expr {$band_bottom + $margin + $depth}]]]

dict for {stage box} $strips {
    set region [odb::dbRegion_create $block txb_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region txb_$stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_txb\\.(${stage}_|u_cg_$stage\\.)" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} { error "guides: no cells of the transmit $stage" }
    puts "guides: $members cells held to the $stage strip"
}
