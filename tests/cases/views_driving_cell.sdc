# ==============================================================
# views_driving_cell.sdc   Driving cells set inside a loop
# ==============================================================
# Times in ps, capacitance in fF.

create_clock -name clk_core -period 943.3 [get_ports clk_core]

foreach port [all_inputs] {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
}
set_load 5.0 [all_outputs]
