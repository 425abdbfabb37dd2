# ==============================================================
# keep_logic.tcl   Repairs keep the logic of a frozen netlist
# ==============================================================
# laypnr's repair_timing rebuilds cones of logic after the clock
# tree (745 remap cells in the base's routed netlist), which the
# frozen comparison of logic refuses. With keep_logic no step
# rebuilds logic, swaps pins, drops inverters or copies clock gates.
# The design stores the setting, so every stage after the floorplan
# keeps it.
set_opt_config -keep_logic 1
