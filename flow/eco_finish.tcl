# ==============================================================
# eco_finish.tcl   Checks, fill and outputs of the routed ECO
# ==============================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $env(ECO_DIR)/route.odb

set ::clock_tree_built 1
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
add_mode_scenes shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)

set out   $env(ECO_DIR)
set block [ord::get_db_block]

# --------------------------------------------------------------
# Changed nets on extracted wires
# --------------------------------------------------------------
# Repair may touch only the changed nets, so their slew, load and
# hold are read first. A miss stops the stage: it needs a repair
# round of its own on those nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$env(DESIGN_TOP).spef
read_spef $out/$env(DESIGN_TOP).spef

set stream [open $out/changed_nets.txt]
set changed_nets [split [string trim [read $stream]] "\n"]
close $stream

set misses 0
set pins [get_pins -of_objects [get_nets $changed_nets]]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach kind {max min} {
        with_output_to_variable text {
            report_checks -path_delay $kind -scenes $scene -through $pins -slack_max 0 -group_path_count 5 \
                -format end
        }
        if {[regexp {VIOLATED} $text]} { incr misses; puts "eco: $kind misses on the changed nets in $scene\n$text" }
    }
}
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[regexp {VIOLATED|[0-9] +-[0-9]} $text]} { incr misses; puts $text }
if {$misses} { error "eco: $misses misses on the changed nets" }
puts "eco: no slew, load, setup or hold miss on the changed nets, so repair adds no buffer"

# --------------------------------------------------------------
# Fill and outputs
# --------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

write_db      $out/$env(DESIGN_TOP).odb
write_def     $out/$env(DESIGN_TOP).def
write_verilog $out/$env(DESIGN_TOP).v

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
source flow/eco_cone.tcl
cone_report $out/cone_after.rpt [list [lindex $changed_nets 0] [lindex $changed_nets 4]]
set stage route
source flow/stage_report.tcl

set antennas [check_antennas -report_file $out/antenna.rpt]
set report [open $out/drc_final.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
set summary [open $out/route.txt a]
puts $summary [format "%-24s %12s" drc_violations $violations]
puts $summary [format "%-24s %12s" antenna_violations $antennas]
close $summary
