# ==============================================================
# opah_grp_fast_shift.sdc   Scan shift mode of the 1.12 GHz grade
# ==============================================================
# Times in ps, capacitance in fF.
#
# The shift constraints of the release 1.1 blocks with the grade's
# crossing bound (892.8 ps); nothing else in shift changes.

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_tx   -period $shift_period [get_ports clk_tx]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_tx clk_reg}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_tx clk_reg}]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------
# scan_mode bypasses the reset synchronizers. scan_en stays a
# timed input, so that its buffer tree and the shift paths are
# checked.
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------
# Every port takes half the shift period on the clock that
# launches or captures it.
source /opt/signoff/sdc.tcl

proc port_budget {clock ports {add 0}} {
    set delay [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set extra [expr {$add ? "-add_delay" : ""}]
    set inputs  [get_ports -quiet $ports -filter {direction == input}]
    set outputs [get_ports -quiet $ports -filter {direction == output}]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay {*}$extra $inputs
        set_input_delay  {*}$outside -min 0.0 -add_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay {*}$extra $outputs
        set_output_delay {*}$outside -min 0.0 -add_delay $outputs
    }
}

# Scheduler, channel write, register port, transmit bus
port_budget clk_core {sch_* chw_*}
port_budget clk_reg  {reg_*}
port_budget clk_tx   {txb_*}

# With scan_mode at 1 each reset bypasses its synchronizer and is
# driven by the tester in step with the shift clocks, so it is a
# timed input of its own clock here.
port_budget clk_core rst_core_n
port_budget clk_tx   rst_tx_n
port_budget clk_reg  rst_reg_n

# Each reset also reaches its handshake outputs through the bypass
# and the output gates, and two half-period budgets leave that path
# no time. The resets are held inactive while shifting, so the path
# gets a second shift cycle; the scan shift simulation asserts that
# no reset changes while scan_en is high.
set resets        [get_ports {rst_core_n rst_tx_n rst_reg_n}]
set reset_outputs [get_ports {chw_ready sch_cand_ready sch_res_valid txb_out_valid reg_ack}]
set_multicycle_path -setup 2 -from $resets -to $reset_outputs
# Hold stays on the launch edge of that second cycle.
set_multicycle_path -hold 1 -from $resets -to $reset_outputs

# Scan ports on the clock of their own chain
foreach chain {0 1 2 3 4} { port_budget clk_core [list scan_in[$chain] scan_out[$chain]] }
foreach chain {5 6}       { port_budget clk_tx   [list scan_in[$chain] scan_out[$chain]] }
port_budget clk_reg {scan_in[7] scan_out[7]}
port_budget clk_core scan_mode

# scan_en reaches the flops and clock gates of every clock.
port_budget clk_core scan_en
port_budget clk_tx   scan_en 1
port_budget clk_reg  scan_en 1

# --------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------
source constraints/opah_grp_fast_crossings.sdc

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
