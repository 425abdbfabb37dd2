# ==============================================================
# cg_unit_synth.tcl   One unit synthesized for the gating proof
# ==============================================================
# gatesyn cg_unit_synth.tcl UNIT OUT_DIR BOXES FILES...
# Registers keep their names and polarity, and the instantiated
# clock gates stay, as in synth.tcl; no clock is given, so the unit
# is built for area at low effort. BOXES is a comma list of modules
# kept as black boxes ("-" for none).

set unit    [lindex $argv 0]
set out     [lindex $argv 1]
set boxes   [lindex $argv 2]
set sources [lrange $argv 3 end]
set lib_dir $env(LIB_DIR)

set_thread_count $env(CG_SYNTH_THREADS)

read_liberty [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]
read_liberty $env(MACRO_LIBS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_args {}
if {$boxes ne "-"} {
    foreach box [split $boxes ,] {
        lappend box_args -blackbox $box
    }
}
read_rtl -top $unit {*}$box_args {*}$sources
link_design $unit

set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -quiet *u_rev_tie*]

file mkdir $out/stages
synthesize -effort 1 -stages $out/stages
report_results > $out/results.rpt
write_netlist $out/$unit.v
