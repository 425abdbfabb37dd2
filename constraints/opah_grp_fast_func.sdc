# ==============================================================
# opah_grp_fast_func.sdc   Functional mode of the 1.12 GHz grade
# ==============================================================
# Times in ps, capacitance in fF.
#
# The functional constraints of the released blocks with clk_core at
# 892.8 ps and 26.8 ps of setup uncertainty (3%), and the grade's own
# crossing bounds. Every other line is the released file's.

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
set core_period 892.8
set tx_period   1000.0
set reg_period  5000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 26.8  [get_clocks clk_core]
set_clock_uncertainty -setup 30.0  [get_clocks clk_tx]
set_clock_uncertainty -setup 150.0 [get_clocks clk_reg]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_tx clk_reg}]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------
# scan_mode bypasses the reset synchronizers and scan_en selects
# the scan inputs; both are 0 in functional operation. The shift
# mode times scan_en.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

proc port_budget {clock share ports} {
    set period [get_property [get_clocks $clock] period]
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet $ports -filter {direction == input}]
    set outputs [get_ports -quiet $ports -filter {direction == output}]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max [expr {$share * $period}] $inputs
        set_input_delay  {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max [expr {$share * $period}] $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# Scheduler, channel write, register port, transmit bus
port_budget clk_core 0.45 {sch_*}
port_budget clk_core 0.50 {chw_*}
port_budget clk_reg  0.40 {reg_*}
port_budget clk_tx   0.55 {txb_*}

# Scan ports on the clock of their own chain
foreach chain {0 1 2 3 4} { port_budget clk_core 0.50 [list scan_in[$chain] scan_out[$chain]] }
foreach chain {5 6}       { port_budget clk_tx   0.50 [list scan_in[$chain] scan_out[$chain]] }
port_budget clk_reg 0.50 {scan_in[7] scan_out[7]}
port_budget clk_core 0.50 {scan_en scan_mode}

# --------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------
# Each reset pin is sampled only by the first stage of its own
# synchronizer, so it is bounded to one core period and has no
# hold check. With scan_mode at 0 the bypass blocks every other
# path from the pin.
set resets [get_ports {rst_core_n rst_tx_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# --------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------
source constraints/opah_grp_fast_crossings.sdc
