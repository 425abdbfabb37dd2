# ==============================================================
# handoff_netlist.tcl   Final netlist without physical-only cells
# ==============================================================
# Reads the routed netlist HANDOFF_IN and writes HANDOFF_OUT without
# taps and fill, which have no function. Every other cell, the clock
# trees, buffers and scan flops among them, keeps its name, size and
# connections. The reduced grade's equivalence takes it as reference.

source flow/libs.tcl
read_verilog $env(HANDOFF_IN)
link_design $env(DESIGN_TOP)
set block [ord::get_db_block]

set before [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
set left [llength [$block getInsts]]
if {$physical == 0} { error "handoff_netlist: no tap or fill cell in $env(HANDOFF_IN)" }
if {$left + $physical != $before} { error "handoff_netlist: cell count does not add up" }
puts "handoff_netlist: $physical taps and fillers taken out, $left cells kept"

write_verilog $env(HANDOFF_OUT)
