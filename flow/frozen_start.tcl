# ==============================================================
# frozen_start.tcl   Routed netlist back to its logic
# ==============================================================
# Reads the routed netlist START_NETLIST and writes NETLIST without
# taps, fill and buffers, so that a new outline builds its own clock
# trees, port buffers and repairs. Every other cell keeps its name,
# size and connections.

source flow/libs.tcl
read_verilog $env(START_NETLIST)
link_design $env(DESIGN_TOP)
set block [ord::get_db_block]

# --------------------------------------------------------------
# Taps and fill
# --------------------------------------------------------------
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# --------------------------------------------------------------
# Buffers, the clock trees' among them
# --------------------------------------------------------------
set cells [llength [$block getInsts]]
remove_buffers
set removed [expr {$cells - [llength [$block getInsts]]}]

set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
puts "frozen_start: $physical taps and fillers, $removed buffers taken out, [llength $left] buffers left"
if {[llength $left]} { puts "frozen_start: left [lrange $left 0 9]" }

# The clock trees must be gone: the tree stage takes the SRAMs off clk_core.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
        error "frozen_start: [$inst getName] is not clocked by clk_core"
    }
}

# --------------------------------------------------------------
# Names the later stages give
# --------------------------------------------------------------
# A net that kept the name of a port buffer's or a clock buffer's
# net would clash with the one the tree stage creates.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(port_net_|sram_clock_|clk_core_trunk)} $name]} {
        $net rename "base_$name"
        incr renamed
    }
}
puts "frozen_start: $renamed nets renamed"

write_verilog $env(NETLIST)
