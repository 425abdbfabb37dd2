# ==============================================================
# checks.tcl   Fail-fast checks through global placement
# ==============================================================

# Macros inside the core, on the placement grid, not overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            puts "ERROR: macro $name is not placed"; incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "ERROR: macro $name lies outside the core"; incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "ERROR: macro $name is off the manufacturing grid"; incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "ERROR: macro $name overlaps $other"; incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "check_macros: $faults illegal macro placements" }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance on a supply net, and with
# legal cells the grid's own connectivity
proc check_supplies {{grid 1}} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            }
        }
    }
    if {$faults} { error "check_supplies: $faults supply pins unconnected" }
    if {$grid} {
        foreach net {VDD VSS} { check_power_grid -net $net }
    }
    puts "check_supplies: every supply pin connected"
}

# No unconstrained endpoint and no unclocked register; constraints
# that match nothing are caught in the log by the make rule. An
# endpoint that only a maximum delay constrains, such as the first
# stage of a reset synchronizer, is listed by check_setup but timed.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel

    set gaps {}
    set path_delay {}
    set section ""
    foreach line $lines {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "Warning:*" $name] || [string match "Error:*" $name]} {
            set section [expr {[string match "Warning: There are * unconstrained endpoints." $name] ? "endpoints" : "other"}]
            lappend gaps $name
            continue
        }
        set timed 0
        if {$section eq "endpoints" && ![catch {get_pins $name} pins] && [llength $pins] == 1} {
            set timed [llength [find_timing_paths -to $pins -path_delay max]]
        }
        if {$timed} { lappend path_delay $name } else { lappend gaps $name }
    }
    # The header line alone is no gap when every endpoint under it is timed
    set gaps [lsearch -all -inline -not -glob $gaps "Warning: There are * unconstrained endpoints."]

    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        error "check_constraints: constraint gaps, see $report"
    }
    puts "check_constraints: every endpoint constrained and clocked, [llength $path_delay] by a maximum delay alone: $path_delay"
}
