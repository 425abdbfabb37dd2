# ==============================================================
# probe_cells.tcl   Cells on the worst path into each SRAM input
# ==============================================================

source scripts/hold_probe/setup.tcl

set out [open $env(PROBE_OUT) w]
foreach macro {u_queue_ram.u_macro u_utab_ram.u_macro} {
    set pins [lsearch -all -inline -not -regexp [lmap pin [get_pins $macro/* -filter "direction == input"] {get_full_name $pin}] {/clk$}]
    foreach end [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 100000 -endpoint_path_count 1] {
        set cells {}
        set previous ""
        foreach point [sta::get_property $end points] {
            set pin [sta::get_property $point pin]
            set name [get_full_name $pin]
            set time [sta::get_property $point arrival]
            if {[regexp {^(.*)/(Y|QN|Q)$} $name -> inst]} {
                set master [[[$block findInst $inst] getMaster] getName]
                set delay [expr {$previous eq "" ? 0.0 : $time - $previous}]
                lappend cells [format "%s:%s:%.1f" $inst $master $delay]
            }
            set previous $time
        }
        puts $out [format "%s %s %.1f %s" $macro [lindex [split [get_full_name [$end pin]] /] end] \
            [sta::time_sta_ui [$end slack]] [join $cells " "]]
    }
}
close $out
