# ==============================================================
# abstract.tcl   LEF abstract and the constraints of each mode
# ==============================================================

source flow/corners.tcl
read_db $env(VIEWS_DB)

set out $env(VIEWS_DIR)/$env(VIEWS_NAME)

# The writers' first line names the tool and its build, so a
# committed view would follow the tool's version; it gives way to
# the target that writes the view. The SDC writer ties driving
# cells to the slow library; untied, they take the library of
# whichever corner reads the file.
proc rewrite {from to comment} {
    set source [open $from]
    set lines [split [read $source] \n]
    close $source
    if {![string match "#*" [lindex $lines 0]]} {
        error "abstract: unexpected first line of $from: [lindex $lines 0]"
    }
    set text [join [lreplace $lines 0 0 "# $comment"] \n]
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set target [open $to w]
    puts -nonewline $target $text
    close $target
    file delete $from
}
set title "Written by 'make $env(VIEWS_MAKE)' from the routed layout; do not edit."

# --------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------
# Every layer in use, implants too, is one obstruction over the
# whole outline; the top reaches the pins at the edges.
write_abstract_lef -bloat_occupied_layers $out.lef.new
rewrite $out.lef.new $out.lef $title

# --------------------------------------------------------------
# Constraints of each mode
# --------------------------------------------------------------
# Read after the parasitics, as sign-off reads them, so that each
# port budget takes its reference register from the extracted tree.
read_spef $env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
foreach mode {func shift} {
    write_sdc -mode $mode ${out}_$mode.sdc.new
    rewrite ${out}_$mode.sdc.new ${out}_$mode.sdc $title
}

