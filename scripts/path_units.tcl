# ==============================================================
# path_units.tcl   The worst setup endpoints of a layout, read only
# ==============================================================
# CHECK_DB names the database, CHECK_SPEF its parasitics (placement
# estimates when empty), FUNC_SDC the functional constraints and
# CHECK_OUT the report. Writes the worst path to each of the
# CHECK_COUNT worst endpoints at the slow corner, one full path a
# piece, for scripts/path_units.py to group by unit. Nothing is
# written back.

source flow/corners.tcl
read_db $env(CHECK_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)
set ::clock_tree_built [expr {$env(CHECK_SPEF) ne ""}]
if {$env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $env(CHECK_SPEF) }
    read_sdc $env(FUNC_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $env(FUNC_SDC)
    estimate_parasitics -placement
}
report_checks -path_delay max -corner slow -group_path_count $env(CHECK_COUNT) -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $env(CHECK_OUT)
