# ==============================================================
# views.tcl   Parasitics and timing model at one corner
# ==============================================================
# A corner gets a session of its own: with both corners loaded,
# the fast model took the slow corner's clock-to-output.

set platform $env(PLATFORM_DIR)
set macros   {fakeram_256x64 fakeram7_256x34 fakeram7_128x64}
set corner   $env(VIEWS_CORNER)
set tag      [string toupper $corner]
set out      $env(VIEWS_DIR)/$env(VIEWS_NAME)_$corner

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Timing views of this corner alone, RVT first for ps and fF; the
# SRAMs have a typical view only.
foreach flavor $env(SYNTH_FLAVORS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${tag}_nldm_2\[0-2\]*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $env(VIEWS_DB)

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
# The technology LEF gives M8 and M9 no resistance, so they take
# the extraction rules' values. The kit has one set of rules, so
# both corners get the same parasitics.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# The functional constraints without set_driving_cell, which the
# model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Timing model
# --------------------------------------------------------------
set model $out.lib.new
write_timing_model -library_name $env(VIEWS_NAME)_$corner -cell_name $env(DESIGN_TOP) $model

# Ports whose paths meet an SRAM pin, so that their arcs rest on the
# macros' typical view
set estimated {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
        set reach [get_fanout -from $port -endpoints_only]
    } else {
        set reach [get_fanin -to $port -startpoints_only]
    }
    foreach pin $reach {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            lappend estimated [get_name $port]
            break
        }
    }
}

# Header, note and marks. The writer's own first line names the
# tool and its build, so the committed copy would follow the tool's
# version; it gives way to the target that writes the view.
set note "Functional mode at $tag from the routed and extracted layout. Timing through the\
SRAM macros rests on their typical-only views, derated by 10%, and is an estimate"
if {[llength $estimated]} {
    append note "; the pins so marked are: [join [lsort $estimated] {, }]"
}
set source [open $model]
set text [read $source]
close $source

# The constraints are in ps, and so must the model be.
if {![string match {*time_unit : "1ps";*} $text]} {
    error "views: the timing model is not in ps"
}
set lines [split $text \n]
if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
    error "views: unexpected first line of the timing model: [lindex $lines 0]"
}
set lines [lreplace $lines 0 0 "/* Written by 'make $env(VIEWS_MAKE)' from the routed layout; do not edit. */"]
set text [join $lines \n]
if {[regsub {\n  comment : "";\n} $text "\n  comment : \"$note.\";\n" text] != 1} {
    error "views: no library comment in the timing model"
}
foreach port $estimated {
    set group "\n    pin(\"$port\") \{\n"
    if {[string first $group $text] < 0} {
        error "views: no pin $port in the timing model"
    }
    set text [string map [list $group "\n    /* estimate: rests on the SRAM typical-only view */$group"] $text]
}
set target [open $out.lib w]
puts -nonewline $target $text
close $target
file delete $model

# --------------------------------------------------------------
# Clock insertion
# --------------------------------------------------------------
report_clock_latency -digits 1 > $out.latency.rpt
