# ==============================================================
# unchained_flop.tcl   A spare flop renamed out of the spares
# ==============================================================
# Writes a copy of the database named by CHECK_DB into the folder
# CHECK_OUT, in which the first spare ff0 has lost its spare_ prefix.
# It is still in no chain, so the floorplan and scan check must fail.

read_db $env(CHECK_DB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_ff0 [$inst getName]]} { lappend spares [$inst getName] }
}
if {![llength $spares]} {
    error "unchained_flop: no spare flop in $env(CHECK_DB)"
}
set name [lindex [lsort $spares] 0]
[$block findInst $name] rename unchained_$name
puts "unchained_flop: $name renamed unchained_$name"

file mkdir $env(CHECK_OUT)
write_db $env(CHECK_OUT)/$env(DESIGN_TOP).odb
