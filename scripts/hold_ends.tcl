# ==============================================================
# hold_ends.tcl   Hold buffers counted by the pin they end at
# ==============================================================

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_128x64} { read_lef $env(PLATFORM_DIR)/lef/$macro.lef }
read_db $env(HOLD_DB)
set block [ord::get_db_block]
proc ends {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
            lappend found {*}[ends $load]
        } elseif {[[$load getMaster] isBlock]} {
            lappend found [list sram [$load getName] [[$iterm getMTerm] getName]]
        } else {
            lappend found [list [[$iterm getMTerm] getName] [$load getName] [[$load getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] {}] }
    return $found
}
set counts [dict create]
set out [open $env(HOLD_OUT) w]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set kinds [lsort -unique [lmap e [ends $inst] {lindex $e 0}]]
    if {"sram" in $kinds} { set kind sram } elseif {[llength $kinds] == 1} { set kind [lindex $kinds 0] } else { set kind mixed }
    dict incr counts $kind
    if {$kind eq "sram"} {
        puts $out "[$inst getName] [[$inst getMaster] getName] [lsearch -all -inline -index 0 [ends $inst] sram]"
    }
}
dict for {kind n} $counts { puts $out "count $kind $n"; puts "count $kind $n" }
close $out
