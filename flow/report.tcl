# ==============================================================
# report.tcl   Timing, area and utilization of a placed design
# ==============================================================

set block [ord::get_db_block]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Cells, areas and utilization over the core
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $out/place.txt w]
puts $summary [format "%-20s %12d"   cells            $cells]
puts $summary [format "%-20s %12d"   taps             $taps]
puts $summary [format "%-20s %12.1f" cell_area_um2    $cell_area]
puts $summary [format "%-20s %12.1f" macro_area_um2   $macro_area]
puts $summary [format "%-20s %12.1f" core_area_um2    $core_area]
puts $summary [format "%-20s %12.1f" utilization_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-20s %12.1f" setup_wns_ps     [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %12.1f" setup_tns_ps     [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %12.1f" hold_wns_ps      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-20s %12.1f" hold_tns_ps      [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
