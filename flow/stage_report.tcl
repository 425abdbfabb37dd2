# ==============================================================
# stage_report.tcl   Slack by mode and corner, cells and area
# ==============================================================
# Expects out (the stage folder) and stage (its name); writes
# STAGE.txt and the worst paths of every scene.

set block [ord::get_db_block]

proc slack_of {kind scene {pins {}}} {
    set options [list -path_delay $kind -scenes $scene -format slack_only -group_path_count 1]
    if {[llength $pins]} { lappend options -to $pins }
    with_output_to_variable text [list report_checks {*}$options]
    set worst 1e9
    foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

# --------------------------------------------------------------
# Paths
# --------------------------------------------------------------
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# --------------------------------------------------------------
# Cells, areas and utilization
# --------------------------------------------------------------
set cells 0
set taps 0
set fill 0
set decap 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch -glob [$master getName] {
        TAPCELL* { incr taps }
        FILLER*  { incr fill; continue }
        DECAP*   { incr decap; continue }
        default  { incr cells }
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sram_inputs {*}[get_pins -quiet [$inst getName]/* -filter "direction == input"]
}
set scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SI"]

set summary [open $out/$stage.txt w]
puts $summary [format "%-24s %12d"   cells            $cells]
puts $summary [format "%-24s %12d"   taps             $taps]
puts $summary [format "%-24s %12d"   fill             $fill]
if {$decap} {
    puts $summary [format "%-24s %12d"   decap            $decap]
}
puts $summary [format "%-24s %12.1f" cell_area_um2    $cell_area]
puts $summary [format "%-24s %12.1f" macro_area_um2   $macro_area]
puts $summary [format "%-24s %12.1f" core_area_um2    $core_area]
puts $summary [format "%-24s %12.1f" utilization_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $summary [format "%-24s %12.1f" setup_wns_${scene}_ps [slack_of max $scene]]
    puts $summary [format "%-24s %12.1f" hold_wns_${scene}_ps  [slack_of min $scene]]
}
puts $summary [format "%-24s %12.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %12.1f" hold_tns_ps  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%-24s %12.1f" hold_sram_fast_ps  [slack_of min fast $sram_inputs]]
puts $summary [format "%-24s %12.1f" hold_shift_fast_ps [slack_of min shift_fast $scan_inputs]]
close $summary
