# ==============================================================
# check_constraints.tcl   Constraint gaps of a placed design
# ==============================================================

source flow/libs.tcl
source flow/checks.tcl
read_db $env(CHECK_DB)
read_sdc $env(CHECK_SDC)

check_constraints $env(CHECK_REPORT)
