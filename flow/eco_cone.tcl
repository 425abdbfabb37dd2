# ==============================================================
# eco_cone.tcl   Worst paths of the cone that the ECO changes
# ==============================================================

proc cone_report {file nets} {
    set stream [open $file w]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {kind label} {max setup min hold} {
            foreach net $nets {
                set loads [get_pins -of_objects [get_nets $net] -filter {direction == input}]
                with_output_to_variable text {
                    report_checks -path_delay $kind -scenes $scene -through $loads -group_path_count 1 \
                        -format full_clock_expanded -digits 1
                }
                puts $stream "=== $label $scene, through $net\n$text"
            }
            with_output_to_variable text {
                report_checks -path_delay $kind -scenes $scene -from [get_ports rst_reg_n] -group_path_count 3 \
                    -format end -digits 1
            }
            puts $stream "=== $label $scene, from rst_reg_n\n$text"
        }
    }
    close $stream
}
