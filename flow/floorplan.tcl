# ==============================================================
# floorplan.tcl   Outline, macros, taps, grid, pins and scan swap
# ==============================================================

source flow/libs.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)

# Tool settings that the design keeps for the later stages
if {[info exists env(FLOORPLAN_HOOK)] && $env(FLOORPLAN_HOOK) ne ""} {
    source $env(FLOORPLAN_HOOK)
}

set block [ord::get_db_block]
set out   $env(FLOORPLAN_DIR)

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# The core holds the estimated cell area and the macros at the
# target utilization, east-west 1.5 times north-south. The height
# is a multiple of 2.16 um (rows and M4 tracks), the width of the
# site. The east edge moves in by EAST_CUT_PCT of the base width.
set macro_area 0.0
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set netlist_area [expr {$netlist_area + $area}]
    }
}

set core_area   [expr {($env(CELL_AREA_UM2) + $macro_area) / ($env(CORE_UTIL_PCT) / 100.0)}]
set core_height [expr {round(sqrt($core_area / $env(CORE_ASPECT)) / 2.16) * 2.16}]
set base_width  [expr {round($env(CORE_ASPECT) * $core_height / 0.054) * 0.054}]
set core_width  [expr {round($base_width * (1.0 - $env(EAST_CUT_PCT) / 100.0) / 0.054) * 0.054}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# Macros, taps, grid and pins
# --------------------------------------------------------------
source flow/macros.tcl

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $env(TAP_DISTANCE_UM) \
    -halo_width_x $env(MACRO_HALO_UM) -halo_width_y $env(MACRO_HALO_UM)

# Row pieces deep in the pin channels go, with their taps.
foreach box $deep_channels {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 || [$row_box xMax] > $x2 || [$row_box yMin] < $y1 || [$row_box yMax] > $y2} continue
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box xMin] >= [$row_box xMin] && [$inst_box xMax] <= [$row_box xMax] &&
                [$inst_box yMin] >= [$row_box yMin] && [$inst_box yMax] <= [$row_box yMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
    }
}

source flow/pdn.tcl
source flow/pins.tcl

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------
# A netlist stitched before (SCAN_STITCH 0) holds its scan flops.
if {$env(SCAN_STITCH)} {
    source flow/scan_swap.tcl
}
global_connect

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
source flow/checks.tcl
check_macros
check_supplies

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------
set summary [open $out/floorplan.txt w]
puts $summary [format "%-18s %10.3f" base_width_um $base_width]
puts $summary [format "%-18s %10.3f" core_width_um $core_width]
puts $summary [format "%-18s %10.3f" core_height_um $core_height]
puts $summary [format "%-18s %10.1f" macro_area_um2 $macro_area]
puts $summary [format "%-18s %10.1f" cell_area_est_um2 $env(CELL_AREA_UM2)]
puts $summary [format "%-18s %10.1f" netlist_area_um2 $netlist_area]
puts $summary [format "%-18s %10.3f" north_row_west_um $north_row_west]
puts $summary [format "%-18s %10s" snr_in_row [expr {$base_width >= $env(SNR_IN_ROW_MIN_UM)}]]
close $summary

write_db  $out/$env(DESIGN_TOP).odb
write_def $out/$env(DESIGN_TOP).def
