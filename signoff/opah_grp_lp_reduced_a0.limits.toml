# ==============================================================
# opah_grp_lp_reduced_a0.limits.toml   Tapeout block sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[timing]
max_delay_ns = 0.9433

# --------------------------------------------------------------
# Clocks, functional mode
# --------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9433
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# --------------------------------------------------------------
# Clocks, scan shift
# --------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# --------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------

[[timing.port]]
name       = "sch_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "chw_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "txb_*"
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# --------------------------------------------------------------
# Port budgets, scan shift
# --------------------------------------------------------------

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# --------------------------------------------------------------
# Throughput and latency from the testbench
# --------------------------------------------------------------

# 64-candidate batch of four-user groups within 10 us at 1.06 GHz
[[goal]]
figure = "bench_batch_cycles"
max    = 10600

# four-user result within 256 core cycles of acceptance, idle block
[[goal]]
figure = "bench_latency_cycles"
max    = 256

# --------------------------------------------------------------
# Outline at RTL freeze
# --------------------------------------------------------------

# 246.24 x 164.16 um: 50% utilization of the frozen cell and macro
# area, east-west 1.5 times north-south; the reduced block is smaller
[[goal]]
figure = "die_area_um2"
max    = 40423

# --------------------------------------------------------------
# Power on the sustained workload
# --------------------------------------------------------------

# typical corner, same workload and window as the released blocks
[[goal]]
figure = "power_mw"
max    = 65
