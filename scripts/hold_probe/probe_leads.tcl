# ==============================================================
# probe_leads.tcl   SRAM leads over the mean and their own launchers
# ==============================================================

source scripts/hold_probe/setup.tcl
source scripts/hold_probe/common.tcl

proc mid {pin} {
    lassign [arrival_pair $pin clk_core] early late
    expr {($early + $late) / 2.0}
}

set mean [mean_clock_arrival clk_core fast]
set out [open $env(PROBE_OUT) w]
puts $out [format "# clk_core register mean %.1f ps (fast, midway between early and late)" $mean]
puts $out [format "%-36s %9s %9s %9s %9s %8s %9s" macro sram_ps launch_ps launchers vs_mean vs_launch x_range]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {set inst} else continue}]] {
    set macro [$inst getName]
    set inputs [lsearch -all -inline -not -regexp [lmap pin [get_pins $macro/* -filter "direction == input"] {get_full_name $pin}] {/clk$}]
    set times {}
    set xs {}
    foreach cell [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} continue
        lappend times [mid $pin]
        lappend xs [ord::dbu_to_microns [lindex [[$block findInst [get_full_name $cell]] getLocation] 0]]
    }
    set sram [mid [get_pins $macro/clk]]
    set launch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-36s %9.1f %9.1f %9d %9.1f %8.1f %9s" $macro $sram $launch [llength $times] \
        [expr {$mean - $sram}] [expr {$launch - $sram}] \
        [format "%.0f-%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]]
}
close $out
