# ==============================================================
# opah_grp_eco_shift.sdc   Scan shift mode of the ECO blocks
# ==============================================================
# Times in ps, capacitance in fF.

source constraints/opah_grp_shift.sdc

# --------------------------------------------------------------
# Register request arming
# --------------------------------------------------------------
# The rst_reg_n pin is also sampled in clk_core by the first stage
# of u_reg.u_sync_reg_reset. In shift the pin is a timed clk_reg
# input, so setup of that path is checked against its port budget.
# It has no hold check, like every other crossing: the resets are
# held inactive while shifting, which the scan shift simulation
# asserts. Functional mode bounds the path through the release's
# reset bound, which reaches every register.
set arming_stage [get_pins {u_reg.u_sync_reg_reset.stage1$_DFF_P_/D}]
set_false_path -hold -from [get_ports rst_reg_n] -to $arming_stage
