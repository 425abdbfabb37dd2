# ==============================================================
# probe_txb.tcl   Transmit-bus input hold against clk_tx arrivals
# ==============================================================

source scripts/hold_probe/setup.tcl
source scripts/hold_probe/common.tcl

set out [open $env(PROBE_OUT) w]

# Reference register of the port budgets, as read with the constraints
set reference_name [dict get $probe_references clk_tx]
set reference [get_pins $reference_name]
lassign [arrival_pair $reference clk_tx] ref_early ref_late
set mean [mean_clock_arrival clk_tx fast]
puts $out [format "clk_tx register mean (fast) %.1f ps" $mean]
puts $out [format "reference pin %s  %.1f:%.1f ps  at %s" $reference_name $ref_early $ref_late \
    [point_um [[$block findInst [join [lrange [split $reference_name /] 0 end-1] /]] getLocation]]]

# Register groups of clk_tx
set groups [dict create stage1 {} stage2 {} other {}]
foreach pin [all_registers -clock clk_tx -rise_clock clk_tx -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [arrival_pair $pin clk_tx] early late
    if {$early eq ""} continue
    set group other
    if {[string match u_txb.stage1_* $name]} { set group stage1 }
    if {[string match u_txb.stage2_* $name]} { set group stage2 }
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $early $late [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $out ""
puts $out [format "%-8s %6s %8s %8s %8s %8s %8s %8s %20s %20s" group sinks early late mid mid_min mid_max vs_mean x_range y_range]
dict for {group rows} $groups {
    if {![llength $rows]} continue
    set earlies [lmap row $rows {lindex $row 0}]
    set lates [lmap row $rows {lindex $row 1}]
    set mids [lmap row $rows {expr {([lindex $row 0] + [lindex $row 1]) / 2.0}}]
    set xs [lmap row $rows {lindex $row 2}]
    set ys [lmap row $rows {lindex $row 3}]
    set count [llength $rows]
    set mid_mean [expr {[tcl::mathop::+ {*}$mids] / $count}]
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %20s %20s" $group $count \
        [expr {[tcl::mathop::+ {*}$earlies] / $count}] [expr {[tcl::mathop::+ {*}$lates] / $count}] $mid_mean \
        [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [expr {$mid_mean - $mean}] \
        [format "%.1f-%.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
        [format "%.1f-%.1f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
}

# Worst hold path from every transmit-bus input
set ports [get_ports txb_in_*]
set slacks {}
set rows {}
foreach end [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [sta::get_property $end startpoint]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set path_pins [lmap p [[$end path] pins] {get_full_name $p}]
    set holds [llength [lsearch -all -regexp $path_pins {^hold[0-9]+/Y$}]]
    lappend slacks $slack
    lappend rows [list $slack $start [get_full_name [$end pin]] $capture $arrival $holds]
}
set rows [lsort -real -index 0 $rows]
puts $out ""
puts $out [format "%d transmit-bus input ends: worst %.1f ps, %d under 10 ps, %d under 15 ps" [llength $rows] \
    [lindex $rows 0 0] [llength [lmap s $slacks {if {$s < 10} {set s} else continue}]] \
    [llength [lmap s $slacks {if {$s < 15} {set s} else continue}]]]
set data [lmap row $rows {expr {[lindex $row 4] - $ref_early}}]
set captures [lmap row $rows {lindex $row 3}]
puts $out [format "input to register (data arrival - reference early): mean %.1f, min %.1f ps; capture clock late: mean %.1f, min %.1f, max %.1f ps" \
    [expr {[tcl::mathop::+ {*}$data] / [llength $data]}] [tcl::mathfunc::min {*}$data] \
    [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
set by_holds [dict create]
foreach row $rows { dict incr by_holds [lindex $row 5] }
puts $out "ends by hold cells on the path: [lsort -stride 2 -integer -index 0 $by_holds]"

# Another reference register shifts every input by the
# difference of the two early arrivals.
if {[info exists env(PROBE_OTHER_REF)]} {
    lassign [arrival_pair [get_pins $env(PROBE_OTHER_REF)] clk_tx] signoff_early
    puts $out [format "with the reference %s (early %.1f ps): worst %.1f ps" $env(PROBE_OTHER_REF) $signoff_early \
        [expr {[lindex $rows 0 0] + $signoff_early - $ref_early}]]
}
puts $out [format "%-20s %-40s %8s %8s %8s %5s" start end slack_ps capture data_ps hold]
foreach row [lrange $rows 0 9] {
    lassign $row slack start end capture arrival holds
    puts $out [format "%-20s %-40s %8.1f %8.1f %8.1f %5d" $start $end $slack $capture [expr {$arrival - $ref_early}] $holds]
}

# Gated trees of the two stages
puts $out ""
foreach gate {u_txb.u_cg_stage1.u_icg u_txb.u_cg_stage2.u_icg} {
    set inst [$block findInst $gate]
    lassign [arrival_pair [get_pins $gate/GCLK] clk_tx] early late
    puts $out [format "%s %s at %s, GCLK %.1f:%.1f ps" $gate [[$inst getMaster] getName] [point_um [$inst getLocation]] $early $late]
}
foreach register [list [lindex $rows 0 2] $reference_name] {
    set register [join [lrange [split $register /] 0 end-1] /]
    set end [lindex [find_timing_paths -path_delay min -to [get_pins $register/D] -group_path_count 1] 0]
    puts $out "clock of $register: [clock_chain [$end target_clk_path]]"
}
close $out
