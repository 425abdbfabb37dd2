# ==============================================================
# probe_sram.tcl   SRAM clock lead and input hold, fast corner
# ==============================================================

source scripts/hold_probe/setup.tcl
source scripts/hold_probe/common.tcl

set out [open $env(PROBE_OUT) w]
set mean [mean_clock_arrival clk_core fast]
puts $out [format "clk_core register mean (fast) %.1f ps" $mean]

foreach macro {u_queue_ram.u_macro u_utab_ram.u_macro u_result_ram.u_macro u_snr_ram.u_macro} {
    lassign [arrival_pair [get_pins $macro/clk] clk_core] sram_early sram_late
    set box [[$block findInst $macro] getBBox]
    puts $out ""
    puts $out [format "%s  clk %.1f:%.1f ps  lead over mean %.1f ps  box %s" $macro $sram_early $sram_late \
        [expr {$mean - ($sram_early + $sram_late) / 2}] [box_um $box]]

    # Capture clock path of the macro
    set pins [get_pins $macro/* -filter "direction == input"]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/clk$}]
    set ends [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 100000 -endpoint_path_count 1]
    set first [lindex $ends 0]
    puts $out "  capture clock: [clock_chain [$first target_clk_path]]"

    # Worst path into every input pin
    puts $out [format "  %-14s %8s %8s %8s %8s %8s %5s %8s %8s  %-40s %s" pin slack_ps launch_e lead_reg data_ps sram_lat hold hold_ps bare_ps start location]
    set launches {}
    set bare {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set start_pin [sta::get_property $end startpoint]
        set start [get_full_name $start_pin]
        set start_inst [join [lrange [split $start /] 0 end-1] /]
        set path_pins [lmap p [[$end path] pins] {get_full_name $p}]
        set holds [llength [lsearch -all -regexp $path_pins {^hold[0-9]+/Y$}]]
        set hold_delay 0.0
        set previous ""
        foreach point [sta::get_property $end points] {
            set name [get_full_name [sta::get_property $point pin]]
            set time [sta::get_property $point arrival]
            if {[regexp {^(hold[0-9]+)/Y$} $name -> cell] && [lindex $previous 0] eq "$cell/A"} {
                set hold_delay [expr {$hold_delay + $time - [lindex $previous 1]}]
            }
            set previous [list $name $time]
        }
        set clock_pin [lsearch -inline -regexp $path_pins {/CLK$}]
        set launch ""
        if {$clock_pin ne ""} { set launch [lindex [arrival_pair [get_pins $clock_pin] clk_core] 0] }
        set slack [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set location ""
        set inst [$block findInst $start_inst]
        if {$inst ne "NULL"} { set location [point_um [$inst getLocation]] }
        lappend bare [expr {$slack - $hold_delay}]
        if {$launch ne ""} {
            lappend launches $launch
            puts $out [format "  %-14s %8.1f %8.1f %8.1f %8.1f %8.1f %5d %8.1f %8.1f  %-40s %s" [lindex [split $pin /] end] $slack $launch \
                [expr {$launch - $sram_late}] [expr {$arrival - $launch}] [sta::time_sta_ui [$end target_clk_delay]] $holds \
                $hold_delay [expr {$slack - $hold_delay}] $start $location]
        } else {
            puts $out [format "  %-14s %8.1f %8s %8s %8s %8.1f %5d %8.1f %8.1f  %-40s %s" [lindex [split $pin /] end] $slack - - - \
                [sta::time_sta_ui [$end target_clk_delay]] $holds $hold_delay [expr {$slack - $hold_delay}] $start $location]
        }
    }
    if {[llength $launches]} {
        set low [tcl::mathfunc::min {*}$launches]
        set high [tcl::mathfunc::max {*}$launches]
        set avg [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
        puts $out [format "  launching registers (early, fast) %.1f to %.1f, mean %.1f ps; mean lead over them %.1f ps (early SRAM), %.1f ps (late SRAM)" \
            $low $high $avg [expr {$avg - $sram_early}] [expr {$avg - $sram_late}]]
    }
    set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
    puts $out [format "  worst %.1f ps, %d of %d pins under 10 ps, %d under 20 ps" [tcl::mathfunc::min {*}$slacks] \
        [llength [lmap s $slacks {if {$s < 10} {set s} else continue}]] [llength $slacks] \
        [llength [lmap s $slacks {if {$s < 20} {set s} else continue}]]]
    puts $out [format "  without hold cells: worst %.1f ps, %d pins under 5 ps, %d under 10 ps" [tcl::mathfunc::min {*}$bare] \
        [llength [lmap s $bare {if {$s < 5} {set s} else continue}]] [llength [lmap s $bare {if {$s < 10} {set s} else continue}]]]
}

# One launching register's clock path for each macro
foreach macro {u_queue_ram.u_macro u_utab_ram.u_macro} {
    set pins [lsearch -all -inline -not -regexp [lmap pin [get_pins $macro/* -filter "direction == input"] {get_full_name $pin}] {/clk$}]
    set end [lindex [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 1] 0]
    puts $out ""
    puts $out "$macro worst launch path: [clock_chain [$end path]]"
}
close $out
