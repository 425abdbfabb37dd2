# ==============================================================
# spares.tcl   Spare cell groups and REVISION tie partners
# ==============================================================
# Sourced by place.tcl after global placement and the scan stitch,
# ahead of repair and legalization, so the new cells are legalized
# with the rest and stay out of the chains.

set spare_block [ord::get_db_block]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_db    [ord::get_db]
set spare_core  [$spare_block getCoreArea]
set spare_pitch [expr {round($env(SPARE_TILE_UM) * $spare_dbu)}]

# --------------------------------------------------------------
# Group contents
# --------------------------------------------------------------
# Each entry: name in the group, master, level of its inputs. The
# NAND2 and AOI22 inputs take the high tie, all others the low one,
# so a spare flip-flop sits in functional mode with scan_en low.
set spare_mix {
    inv0  INVx2_ASAP7_75t_R   lo
    inv1  INVx2_ASAP7_75t_R   lo
    buf0  BUFx4_ASAP7_75t_R   lo
    nand0 NAND2x1_ASAP7_75t_R hi
    nand1 NAND2x1_ASAP7_75t_R hi
    nor0  NOR2x1_ASAP7_75t_R  lo
    nor1  NOR2x1_ASAP7_75t_R  lo
    aoi0  AOI22x1_ASAP7_75t_R hi
    oai0  OAI22x1_ASAP7_75t_R lo
    xor0  XOR2x1_ASAP7_75t_R  lo
    ff0   SDFHx1_ASAP7_75t_R  lo
    ff1   SDFHx1_ASAP7_75t_R  lo
}

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# --------------------------------------------------------------
# Row area by tile
# --------------------------------------------------------------
# Every tile with rows holds standard cells (taps at least, and port
# buffers along the edges later), so each gets a group at the centre
# of its row area: the tile's centre where rows cover it, else the
# middle of the strip or corner that rows leave beside the macros.
set core_x0 [$spare_core xMin]
set core_y0 [$spare_core yMin]
set columns [expr {int(ceil(double([$spare_core dx]) / $spare_pitch))}]
set rows    [expr {int(ceil(double([$spare_core dy]) / $spare_pitch))}]

array set tile_area {}
array set tile_x {}
array set tile_y {}
array set tile_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set tile_row [expr {($y0 - $core_y0) / $spare_pitch}]
    set first [expr {([$box xMin] - $core_x0) / $spare_pitch}]
    set last  [expr {([$box xMax] - 1 - $core_x0) / $spare_pitch}]
    for {set column $first} {$column <= $last} {incr column} {
        set x0 [expr {max([$box xMin], $core_x0 + $column * $spare_pitch)}]
        set x1 [expr {min([$box xMax], $core_x0 + ($column + 1) * $spare_pitch)}]
        if {$x1 <= $x0} continue
        set tile [format "x%02d_y%02d" $column $tile_row]
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {![info exists tile_area($tile)]} {
            set tile_area($tile) 0.0
            set tile_x($tile) 0.0
            set tile_y($tile) 0.0
        }
        set tile_area($tile) [expr {$tile_area($tile) + $area}]
        set tile_x($tile) [expr {$tile_x($tile) + $area * ($x0 + $x1) / 2.0}]
        set tile_y($tile) [expr {$tile_y($tile) + $area * ($y0 + $y1) / 2.0}]
        lappend tile_rows($tile) [list $x0 $y0 $x1 $y1]
    }
}

# The row nearest the centre of the row area takes the group, so a
# centre that falls beside a macro moves onto a row.
proc spare_target {tile} {
    set x [expr {$::tile_x($tile) / $::tile_area($tile)}]
    set y [expr {$::tile_y($tile) / $::tile_area($tile)}]
    set best ""
    foreach span $::tile_rows($tile) {
        lassign $span x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {($y0 + $y1) / 2.0}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $y0]
        }
    }
    return [lrange $best 1 2]
}

# --------------------------------------------------------------
# One group a tile
# --------------------------------------------------------------
set clock_port [$spare_block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on clk_core"
}
set clock_net [$clock_port getNet]
set tiehi [spare_master TIEHIx1_ASAP7_75t_R]
set tielo [spare_master TIELOx1_ASAP7_75t_R]
set spare_groups 0
set spare_cells 0
set spare_area 0

# The group starts as two short lines of cells around its target, so
# that legalization spreads them by about half a line's length. Line
# 1 takes the second of each pair, the buffer, OAI22, XOR2 and TIELO.
proc spare_line {name} {
    expr {[string index $name end] eq "1" || $name in {buf0 oai0 xor0 tielo}}
}
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set line_width(0) 0
set line_width(1) 0
foreach {name master_name level} [concat $spare_mix {tiehi TIEHIx1_ASAP7_75t_R hi tielo TIELOx1_ASAP7_75t_R lo}] {
    incr line_width([spare_line $name]) [[spare_master $master_name] getWidth]
}
foreach tile [lsort [array names tile_area]] {
    lassign [spare_target $tile] target_x target_y
    set group spare_$tile
    set start(0) [expr {round($target_x - $line_width(0) / 2)}]
    set start(1) [expr {round($target_x - $line_width(1) / 2)}]

    foreach level {hi lo} master [list $tiehi $tielo] pin {H L} {
        set tie [odb::dbInst_create $spare_block $master ${group}_tie$level]
        set line [spare_line tie$level]
        $tie setLocation $start($line) [expr {$target_y + $line * $row_height}]
        set start($line) [expr {$start($line) + [$master getWidth]}]
        $tie setPlacementStatus PLACED
        set net($level) [odb::dbNet_create $spare_block ${group}_$level]
        [$tie findITerm $pin] connect $net($level)
        $tie setDoNotTouch 1
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }

    foreach {name master_name level} $spare_mix {
        set master [spare_master $master_name]
        set inst [odb::dbInst_create $spare_block $master ${group}_$name]
        set line [spare_line $name]
        $inst setLocation $start($line) [expr {$target_y + $line * $row_height}]
        set start($line) [expr {$start($line) + [$master getWidth]}]
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $net($level)
            }
        }
        # Flip-flops stay free for the tree builder
        if {![string match SDF* $master_name]} {
            $inst setDoNotTouch 1
        }
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
    $net(hi) setDoNotTouch 1
    $net(lo) setDoNotTouch 1
    incr spare_groups
}

# --------------------------------------------------------------
# A tie of the other value beside each REVISION bit's tie
# --------------------------------------------------------------
set partners 0
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![regexp {g_rev\\?\[(\d+)\\?\]\.u_rev_tie} $name -> bit]} continue
    set master_name [[$inst getMaster] getName]
    if {[string match TIEHI* $master_name]} {
        set master $tielo
    } elseif {[string match TIELO* $master_name]} {
        set master $tiehi
    } else {
        error "spares: $name is no tie cell"
    }
    set partner [odb::dbInst_create $spare_block $master rev_partner_$bit]
    set location [$inst getLocation]
    $partner setLocation [lindex $location 0] [lindex $location 1]
    $partner setPlacementStatus PLACED
    $partner setDoNotTouch 1
    $inst setDoNotTouch 1
    incr partners
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
if {$partners != 8} {
    error "spares: $partners REVISION ties found, expected 8"
}

global_connect

set summary [open $env(PLACE_DIR)/spares.txt w]
puts $summary [format "%-24s %12d" spare_groups $spare_groups]
puts $summary [format "%-24s %12d" spare_cells $spare_cells]
puts $summary [format "%-24s %12.1f" spare_area_um2 [expr {double($spare_area) / $spare_dbu / $spare_dbu}]]
puts $summary [format "%-24s %12d" revision_partners $partners]
puts $summary [format "%-24s %12s" tile_grid "${columns}x${rows}"]
close $summary
puts "spares: $spare_groups groups, $spare_cells cells, $partners revision partners"
