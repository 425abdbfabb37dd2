# ==============================================================
# place.tcl   Global placement, scan stitch, repair, legalization
# ==============================================================

source flow/libs.tcl
source flow/checks.tcl
read_db $env(FLOORPLAN_DIR)/$env(DESIGN_TOP).odb
read_sdc $env(FUNC_SDC)
source $platform/setRC.tcl

set out $env(PLACE_DIR)
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* TAPCELL*}
set_max_fanout $env(MAX_FANOUT) [current_design]

# --------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------
source flow/guides.tcl
global_placement -timing_driven -density $env(PLACE_DENSITY)

# A netlist stitched before keeps its chains and their order; they
# are traced and listed as the stitch lists its own.
if {$env(SCAN_STITCH)} {
    source flow/scan_stitch.tcl
} else {
    source flow/scan_chains.tcl
}

# Spare groups and the REVISION ties' partners (tapeout block)
if {[info exists env(SPARE_STAGE)] && $env(SPARE_STAGE)} {
    source flow/spares.tcl
}

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
check_macros
check_supplies 0
check_constraints $out/check_setup.rpt

# --------------------------------------------------------------
# Design repair
# --------------------------------------------------------------
# scan_en is held at 0 in this mode, which hides its fan-out from
# repair; it is freed for the repair so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose
check_supplies

# --------------------------------------------------------------
# Reports and results
# --------------------------------------------------------------
estimate_parasitics -placement
source flow/report.tcl

write_db      $out/$env(DESIGN_TOP).odb
write_def     $out/$env(DESIGN_TOP).def
write_verilog $out/$env(DESIGN_TOP).v
