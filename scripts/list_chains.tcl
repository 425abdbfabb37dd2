# ==============================================================
# list_chains.tcl   Scan chain list of a stitched database
# ==============================================================
# Reads the database named by CHECK_DB and writes chains.txt into
# the folder CHECK_OUT, as the placement stage does.

read_db $env(CHECK_DB)
set out $env(CHECK_OUT)
source flow/scan_chains.tcl
