# ==============================================================
# route.tcl   Global and detailed routing, antennas and fill
# ==============================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $env(CTS_DIR)/$env(DESIGN_TOP).odb

set ::clock_tree_built 1
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
add_mode_scenes shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)

set out   $env(ROUTE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* TAPCELL*}
set_max_fanout $env(MAX_FANOUT) [current_design]

# --------------------------------------------------------------
# Global route and repair on its wires
# --------------------------------------------------------------
# The route stops with an error on overflow; the congestion report
# then shows where.
global_route -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Cells that repair moved or added need new routes; the log keeps
# the usage of every layer.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global
source flow/stage_report.tcl

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------
set diodes [repair_antennas -ratio_margin 10]
puts "route: $diodes antenna diodes"

# Decap in the row gaps (tapeout block)
if {[info exists env(DECAP_STAGE)] && $env(DECAP_STAGE)} {
    source flow/decap.tcl
}

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------
detailed_route -output_drc $out/drc.rpt -verbose 1
detailed_route -check_only -output_drc $out/drc_final.rpt
set report [open $out/drc_final.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------
# Every gap in every row gets a filler; the taps stay.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops
# the router's patches.
write_db      $out/$env(DESIGN_TOP).odb
write_def     $out/$env(DESIGN_TOP).def
write_verilog $out/$env(DESIGN_TOP).v

# --------------------------------------------------------------
# Reports on extracted wires
# --------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$env(DESIGN_TOP).spef
read_spef $out/$env(DESIGN_TOP).spef
set stage route
source flow/stage_report.tcl

set antennas [check_antennas -report_file $out/antenna.rpt]
set summary [open $out/route.txt a]
puts $summary [format "%-24s %12s" drc_violations $violations]
puts $summary [format "%-24s %12s" antenna_violations $antennas]
close $summary
