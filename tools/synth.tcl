# ==============================================================
# synth.tcl   Synthesis of opah_grp at the slow corner
# ==============================================================
# Run from the repository root; every input comes from the
# environment that tools/flow.mk exports.

set top        $env(DESIGN_TOP)
set out        $env(SYNTH_DIR)
set lib_dir    $env(LIB_DIR)
set macro_libs $env(MACRO_LIBS)

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
# RVT comes first and sets the units (ps, fF); the macros' views
# are in ns and go last.
set_thread_count $env(SYNTH_THREADS)

foreach flavor $env(SYNTH_FLAVORS) {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]
}
read_liberty $macro_libs

# No scan twin for the Q flops, and the platform bars the thin
# cells; scan flops and clock gates come only by instance.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG*} $env(SYNTH_DONT_USE)]

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count by unit comes from a second build that keeps the unit
# borders. Its netlist is not used, because kept borders put '/'
# into instance names.
set by_unit [expr {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Instantiated clock gates stay, also those held open in reset.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# The reset synchronizers' scan bypass stays two visible cells.
set_dont_touch [get_cells -hierarchical *u_bypass*]

# The REVISION bits' tie cells and their nets stay, so that no
# constant reaches the read multiplexer (tapeout block only).
set rev_ties [get_cells -hierarchical -quiet *u_rev_tie*]
if {[llength $rev_ties]} {
    set_dont_touch $rev_ties
}

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------
if {$by_unit} {
    synthesize -effort $env(SYNTH_EFFORT)
} else {
    file mkdir $out/stages
    synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
}

if {$by_unit} {
    report_results    > $out/units_results.rpt
    report_cell_usage > $out/units_cell_usage.rpt
} else {
    report_results               > $out/results.rpt
    report_cell_usage -flat      > $out/cell_usage.rpt
    report_checks -path_count 20 > $out/timing.rpt
    write_netlist $out/$top.v
}
