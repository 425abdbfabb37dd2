# ==============================================================
# probe_whatif.tcl   Row taps and cells against launch leads
# ==============================================================
# Every trial changes a row buffer in memory only, as the clock
# tree stage's own trials do; nothing is written. The other row
# stays as built.

source scripts/hold_probe/setup.tcl
source scripts/hold_probe/common.tcl

proc mid {pin} {
    lassign [arrival_pair $pin clk_core] early late
    expr {($early + $late) / 2.0}
}

# Channels of each row and the registers that launch into their macros
set rows [dict create north sram_clock_north_buffer south sram_clock_south_buffer]
set channels [dict create]
set launchers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sram_clock_[0-9]+_buffer$} [$inst getName]]} continue
    set row ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set row [[$iterm getInst] getName] }
    }
    set row [lindex [dict filter $rows value $row] 0]
    set macros {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macros [[$iterm getInst] getName] }
    }
    dict lappend channels $row [list [$inst getName] $macros]
    foreach macro $macros {
        set inputs [lsearch -all -inline -not -regexp [lmap pin [get_pins $macro/* -filter "direction == input"] {get_full_name $pin}] {/clk$}]
        set clock_pins {}
        foreach cell [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$pin ne ""} { lappend clock_pins $pin }
        }
        dict set launchers $macro $clock_pins
    }
}

# Least lead of a row over the register mean and over each channel's launching registers
proc leads {row} {
    global channels launchers
    set mean [mean_clock_arrival clk_core fast]
    set over_mean {}
    set over_launch {}
    set detail {}
    foreach channel [dict get $channels $row] {
        lassign $channel buffer macros
        foreach macro $macros {
            set sram [mid [get_pins $macro/clk]]
            set pins [dict get $launchers $macro]
            set launch [expr {[tcl::mathop::+ {*}[lmap pin $pins {mid $pin}]] / [llength $pins]}]
            lappend over_mean [expr {$mean - $sram}]
            lappend over_launch [expr {$launch - $sram}]
            lappend detail [format "%s %.1f/%.1f" [lindex [split $macro .] 0] [expr {$mean - $sram}] [expr {$launch - $sram}]]
        }
    }
    list $mean [tcl::mathfunc::min {*}$over_mean] [tcl::mathfunc::min {*}$over_launch] $detail
}

set out [open $env(PROBE_OUT) w]
set trunk [$block findInst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_trunk*] 0]]
set taps [dict create "ahead of" [[$trunk findITerm A] getNet] behind [[$trunk findITerm Y] getNet]]
set aim $env(SRAM_CLOCK_LEAD_PS)

dict for {row name} $rows {
    set buffer [$block findInst $name]
    unset_dont_touch [get_cells $name]
    set built_net [[$buffer findITerm A] getNet]
    set built_cell [[$buffer getMaster] getName]
    set built_tap [expr {[$built_net getName] eq [[dict get $taps "ahead of"] getName] ? "ahead of" : "behind"}]
    puts $out "# $row row built $built_tap the trunk buffer through $built_cell"
    puts $out [format "%-4s %-8s %-22s %8s %9s %9s  %s" row tap cell mean_ps vs_mean vs_launch "macro lead over mean/over launching registers"]
    set best_mean {}
    set best_launch {}
    foreach trial [concat [list [list $built_tap $built_cell]] \
            [concat {*}[lmap tap [dict keys $taps] {lmap cell {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R} {list $tap $cell}}]]] {
        lassign $trial tap cell
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [dict get $taps $tap]
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        global_route
        estimate_parasitics -global_routing
        lassign [leads $row] mean over_mean over_launch detail
        puts $out [format "%-4s %-8s %-22s %8.1f %9.1f %9.1f  %s" $row $tap $cell $mean $over_mean $over_launch [join $detail ", "]]
        flush $out
        if {![llength $best_mean] || abs($over_mean - $aim) < abs([lindex $best_mean 0] - $aim)} { set best_mean [list $over_mean $tap $cell] }
        if {![llength $best_launch] || abs($over_launch - $aim) < abs([lindex $best_launch 0] - $aim)} { set best_launch [list $over_launch $tap $cell] }
    }
    puts $out [format "# %s row: lead over the mean picks %s through %s (%.1f ps); lead over launching registers picks %s through %s (%.1f ps)" \
        $row [lindex $best_mean 1] [lindex $best_mean 2] [lindex $best_mean 0] [lindex $best_launch 1] [lindex $best_launch 2] [lindex $best_launch 0]]

    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $built_net
    $buffer swapMaster [[ord::get_db] findMaster $built_cell]
}
close $out
