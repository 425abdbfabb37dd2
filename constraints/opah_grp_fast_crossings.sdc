# ==============================================================
# opah_grp_fast_crossings.sdc   Crossing bounds of the 1.12 GHz grade
# ==============================================================
# Sourced by every mode after its clocks and port delays. Each
# crossing between registers is bounded to one core period from
# its launch, without clock latency, and has no hold check. Clock
# groups are not used, because they would leave it unbounded. The
# lists start at registers, not clocks, so that port delays on a
# clock stay out of the bound.
#
# The grade's bound is its core period, 892.8 ps, in both modes; the
# released blocks keep 943.3 ps in their own file.

set crossing_bound 892.8
set core_registers [all_registers -clock clk_core]
set reg_registers  [all_registers -clock clk_reg]

# Request, address and data into the core side
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_registers -to $core_registers
set_false_path -hold -from $reg_registers -to $core_registers

# Done flag and held read data into the register side
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $reg_registers
set_false_path -hold -from $core_registers -to $reg_registers
