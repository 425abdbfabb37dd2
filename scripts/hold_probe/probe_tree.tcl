# ==============================================================
# probe_tree.tcl   Clock sinks and tree buffers with arrivals
# ==============================================================

source scripts/hold_probe/setup.tcl
source scripts/hold_probe/common.tcl

proc mid {pin clock} {
    lassign [arrival_pair $pin $clock] early late
    if {$early eq ""} { return [list - - -] }
    list $early $late [format %.2f [expr {($early + $late) / 2.0}]]
}

proc xy {inst} {
    lassign [$inst getLocation] x y
    list [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]]
}

set out [open $env(PROBE_OUT) w]
puts $out [join {kind clock name master x y early late mid depth parent fanout} \t]

# Tree from each clock port through buffers, inverters and gates
foreach clock {clk_core clk_tx clk_reg} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0 $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth parent
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output $other }
            }
            set sequential [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]}]
            if {$sequential || $output eq ""} {
                set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                puts $out [join [list sink $clock $name $master {*}[xy $inst] {*}[mid $pin $clock] $depth $parent 0] \t]
                continue
            }
            set out_net [$output getNet]
            set out_pin [get_pins -quiet $name/[[$output getMTerm] getName]]
            puts $out [join [list buffer $clock $name $master {*}[xy $inst] {*}[mid $out_pin $clock] $depth $parent \
                [expr {[llength [$out_net getITerms]] - 1}]] \t]
            lappend queue [list $out_net [expr {$depth + 1}] $name]
        }
    }
}
close $out
