# ==============================================================
# eco.tcl   Register request armed by the clk_reg reset pin
# ==============================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $env(ECO_START_DB)

set ::clock_tree_built 1
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
add_mode_scenes shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)

set out   $env(ECO_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# --------------------------------------------------------------
# Names of the edit
# --------------------------------------------------------------
# The flip-flops carry the names that synthesis gives the patched
# RTL's registers. The first stage has Q, so both keep the RTL's
# polarity without the inverter that synthesis puts between them.
set request_flop {u_reg.u_sync_req.stage2$_SDFF_PP0_}
set stage_names  {{u_reg.u_sync_reg_reset.stage1$_DFF_P_} {u_reg.u_sync_reg_reset.stage2$_DFF_P_}}
set stage_cells  {DFFHQx4_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set gate_name    u_reg.u_request_gate
set gate_cell    OR2x2_ASAP7_75t_R

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

# Nets the edit joins: the request flop's inverted output, its
# clock leaf, and the buffered rst_reg_n pin that feeds the clk_reg
# reset synchronizer.
set request     [inst_of $request_flop]
set request_n   [pin_net $request QN]
set clock_net   [pin_net $request CLK]
set reset_pin   [pin_net [inst_of u_rst_reg.u_bypass] A2]
puts "eco: request net [$request_n getName], clock [$clock_net getName], pin net [$reset_pin getName]"

# --------------------------------------------------------------
# Changed cone before the edit
# --------------------------------------------------------------
read_spef $env(ECO_START_SPEF)

source flow/eco_cone.tcl
cone_report $out/cone_before.rpt [$request_n getName]

# --------------------------------------------------------------
# Cells and nets
# --------------------------------------------------------------
global_route -start_incremental

set stages {}
foreach name $stage_names cell $stage_cells {
    lappend stages [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] $gate_name]
lassign $stages stage1 stage2

set stage1_q  [odb::dbNet_create $block u_reg.u_sync_reg_reset.stage1_q]
set armed_n   [odb::dbNet_create $block u_reg.reg_side_reset_n_b]
set request_g [odb::dbNet_create $block u_reg.request_armed_n]

# Loads of the request move to the gate; the scan input of the
# next flop in the chain stays on the flop's own output.
set moved_pins {}
foreach iterm [$request_n getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $request_g
}
puts "eco: request loads moved to the gate: $moved_pins"

[$stage1 findITerm CLK] connect $clock_net
[$stage1 findITerm D]   connect $reset_pin
[$stage1 findITerm Q]   connect $stage1_q
[$stage2 findITerm CLK] connect $clock_net
[$stage2 findITerm D]   connect $stage1_q
[$stage2 findITerm QN]  connect $armed_n
[$gate findITerm A]     connect $request_n
[$gate findITerm B]     connect $armed_n
[$gate findITerm Y]     connect $request_g

# --------------------------------------------------------------
# Placement on filler sites next to the request flop
# --------------------------------------------------------------
# Fillers under a new cell are removed; every other cell keeps its
# place, and the gaps left over are filled again at the end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc free_runs {x0 y0} {
    set block [ord::get_db_block]
    set by_row {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {abs([$box yMin] - $y0) > 3000 || abs([$box xMin] - $x0) > 20000} continue
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {![dict exists $by_row $y]} continue
        set run {}
        foreach filler [lsort -integer -index 0 [dict get $by_row $y]] {
            if {[llength $run] && [lindex $run end 1] == [lindex $filler 0]} {
                lappend run $filler
            } else {
                if {[llength $run]} { lappend runs [list $row $run] }
                set run [list $filler]
            }
        }
        if {[llength $run]} { lappend runs [list $row $run] }
    }
    return $runs
}

proc place_on_fill {inst x0 y0 taken} {
    upvar $taken used
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance 1e12
    foreach entry [free_runs $x0 $y0] {
        lassign $entry row run
        set start [lindex $run 0 0]
        set end   [lindex $run end 1]
        if {$end - $start < $width} continue
        set ybox [[$row getBBox] yMin]
        set x [expr {max($start, min($x0, $end - $width))}]
        if {[lsearch -exact $used "$ybox $x"] >= 0} continue
        set distance [expr {abs($x - $x0) + abs($ybox - $y0)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $run $x $ybox]
        }
    }
    if {$best eq {}} { error "eco: no filler run wide enough for [$inst getName]" }
    lassign $best row run x y
    # Snap to the run's site grid, then free the fillers under the cell
    set start [lindex $run 0 0]
    set site [[$row getSite] getWidth]
    set x [expr {$start + (($x - $start) / $site) * $site}]
    set removed {}
    foreach filler $run {
        lassign $filler xmin xmax finst
        if {$xmax <= $x || $xmin >= $x + $width} continue
        lappend removed [$finst getName]
        odb::dbInst_destroy $finst
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend used "$y $x"
    puts "eco: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, fillers removed: [llength $removed]"
}

set origin [$request getLocation]
set used {}
set x0 [lindex $origin 0]
set y0 [lindex $origin 1]
place_on_fill $stage1 $x0 $y0 used
place_on_fill $stage2 $x0 $y0 used
place_on_fill $gate   $x0 $y0 used
global_connect
write_db $out/edit.odb

# --------------------------------------------------------------
# Legalization with every other cell locked
# --------------------------------------------------------------
set new_cells [concat $stages $gate]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set before {}
foreach inst $new_cells { lappend before [$inst getLocation] }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach inst $new_cells location $before {
    if {[$inst getLocation] ne $location} { incr moved; puts "eco: legalization moved [$inst getName]" }
}
check_placement -verbose
puts "eco: legalization moved $moved new cells and no other"
write_db $out/place.odb

# --------------------------------------------------------------
# Incremental routing of the changed nets
# --------------------------------------------------------------
set changed_nets [list $request_n $clock_net $reset_pin $stage1_q $armed_n $request_g]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
detailed_route -check_only -output_drc $out/drc_final.rpt
write_db $out/route.odb

set stream [open $out/changed_nets.txt w]
foreach net $changed_nets { puts $stream [$net getName] }
close $stream

