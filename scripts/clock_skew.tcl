# ==============================================================
# clock_skew.tcl   Insertion delay, skew and port register arrival
# ==============================================================
# Reads the database named by CHECK_DB with both corners and the
# functional constraints after the tree. For every clock and
# corner it lists the register arrivals (midway between early and
# late), and it exits non-zero when a clock has no tree or a port
# register lies further from its clock's mean arrival than
# PORT_WINDOW_PCT of the period or PORT_WINDOW_PS, whichever is
# less. Routed databases are extracted, others estimated.

source flow/corners.tcl
read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $env(CHECK_OUT).spef
    read_spef $env(CHECK_OUT).spef
} else {
    estimate_parasitics -placement
}

set misses 0
proc miss {text} {
    global misses
    if {$misses < 20} { puts "MISS: $text" }
    incr misses
}

proc arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------
# Registers that take an input port or drive an output port
# through logic alone; resets, clocks and scan controls are left
# out, since no register is timed against them as data. The SRAMs
# are clocked ahead of their registers on purpose and are not
# counted.
set data_inputs  [get_ports -quiet * -filter "direction == input"]
set data_inputs  [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(clk_|rst_|scan_en|scan_mode)}]
set data_outputs [lmap port [get_ports -quiet * -filter "direction == output"] {get_full_name $port}]
set port_registers {}
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $pin] 1
}
foreach cell [get_fanin -to [get_ports $data_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

# --------------------------------------------------------------
# Arrivals by clock and corner
# --------------------------------------------------------------
set report [open $env(CHECK_OUT) w]
puts $report [format "%-8s %-6s %7s %8s %8s %8s %7s %6s %8s" \
    clock corner sinks min_ps mean_ps max_ps skew_ps ports port_ps]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set period [get_property [get_clocks $clock] period]
    set window [expr {min($period * $env(PORT_WINDOW_PCT) / 100.0, $env(PORT_WINDOW_PS))}]
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { miss "$clock has no registers"; continue }
    foreach scene {slow fast} {
        set times {}
        set ideal 0
        foreach pin $pins {
            set time [arrival $pin $scene $clock]
            if {$time eq ""} { incr ideal; continue }
            dict set times [get_full_name $pin] $time
        }
        if {$ideal} { miss "$clock: $ideal register clock pins have no arrival at $scene" }
        set values [dict values $times]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$high < 1.0} { miss "$clock has no clock tree at $scene (arrival $high ps)" }

        set ports 0
        set worst 0.0
        dict for {pin time} $times {
            if {![dict exists $port_registers [join [lrange [split $pin /] 0 end-1] /]]} continue
            incr ports
            set offset [expr {$time - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {abs($offset) > $window} {
                miss [format "%s port register %s at %.1f ps, %.1f ps from the mean at %s (window %.1f)" \
                    $clock $pin $time $offset $scene $window]
            }
        }
        puts $report [format "%-8s %-6s %7d %8.1f %8.1f %8.1f %7.1f %6d %+8.1f" \
            $clock $scene [llength $values] $low $mean $high [expr {$high - $low}] $ports $worst]
    }
}
# --------------------------------------------------------------
# SRAM lead
# --------------------------------------------------------------
# The SRAMs are clocked ahead of the clk_core registers; a macro
# clocked after their mean arrival is a miss.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [get_pins [$inst getName]/clk] }
}
puts $report ""
puts $report [format "%-8s %-6s %7s %12s %12s" clock corner srams lead_min_ps lead_max_ps]
foreach scene {slow fast} {
    set pins [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins]
    set times {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set time [arrival $pin $scene clk_core]
        if {$time ne ""} { lappend times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set leads [lmap pin $sram_pins {expr {$mean - [arrival $pin $scene clk_core]}}]
    foreach lead $leads pin $sram_pins {
        if {$lead < 0} { miss [format "SRAM %s clocked %.1f ps after the mean at %s" [get_full_name $pin] [expr {-$lead}] $scene] }
    }
    puts $report [format "%-8s %-6s %7d %12.1f %12.1f" clk_core $scene [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $report
puts [read [open $env(CHECK_OUT)]]

if {$misses} {
    puts "clock_skew: $misses misses"
    exit 1
}
puts "clock_skew: pass"
