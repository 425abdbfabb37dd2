# ==============================================================
# setup.tcl   Read a layout for timing at both corners
# ==============================================================
# PROBE_DB names the database. PROBE_WIRES is "spef" (PROBE_SPEF,
# read as sign-off does), "placement", "global" (as the routing
# stage reads its database) or "tree" (as the clock-tree stage
# times its repair: constraints on global routes, then placement
# estimates).

source flow/corners.tcl
read_db $env(PROBE_DB)

set ::clock_tree_built 1

# Reference registers that the port budgets take, by clock
set probe_references {}
rename set_input_delay probe_set_input_delay
proc set_input_delay {args} {
    set at [lsearch $args -reference_pin]
    if {$at >= 0} {
        set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
        dict set ::probe_references $clock [get_full_name [lindex $args [expr {$at + 1}]]]
    }
    uplevel 1 [list probe_set_input_delay {*}$args]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M6

# Sign-off reads the parasitics ahead of the constraints, so the
# port budgets take the register nearest the mean on these wires.
# The routing stage reads the constraints first, and its global
# route needs them to know the clock nets.
set_routing_layers -signal M2-M7 -clock M4-M7
switch $env(PROBE_WIRES) {
    spef {
        read_spef $env(PROBE_SPEF)
        read_sdc -mode func constraints/opah_grp_func.sdc
    }
    placement {
        estimate_parasitics -placement
        read_sdc -mode func constraints/opah_grp_func.sdc
    }
    global {
        read_sdc -mode func constraints/opah_grp_func.sdc
        set_propagated_clock [all_clocks]
        global_route
        estimate_parasitics -global_routing
    }
    tree {
        # The routes are taken without clocks, so the port budgets'
        # reference registers differ from the stage's own choice.
        global_route
        estimate_parasitics -global_routing
        read_sdc -mode func constraints/opah_grp_func.sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
