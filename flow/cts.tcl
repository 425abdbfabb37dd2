# ==============================================================
# cts.tcl   Clock trees, SRAM clocks and timing repair
# ==============================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $env(PLACE_DIR)/$env(DESIGN_TOP).odb
read_sdc -mode func $env(FUNC_SDC)
source $platform/setRC.tcl

set out   $env(CTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* TAPCELL*}
set_max_fanout $env(MAX_FANOUT) [current_design]

# The platform prices clock wires at 51 ohm/um; the tree is
# routed on the upper layers, so it takes their values.
set_wire_rc -clock -layer $env(CLOCK_RC_LAYER)

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------
# A port that meets logic gets a buffer of its own, placed at the
# pin. An inverter counts as logic.
# Ports that meet only buffers, clock ports and ports driven by tie
# cells stay.
set port_master [[ord::get_db] findMaster $env(PORT_BUFFER)]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match clk_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {![llength $masters] || [llength [lsearch -all -inline -not -regexp $masters {^(BUF|TIE)}]] == 0} continue

    # The port keeps its net, whose name is the port's; the cells
    # move to a new net behind the buffer.
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_buffers"]
    set inner [odb::dbNet_create $block "port_net_$port_buffers"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers port buffers"

# Repair would otherwise take the buffers out again or hang logic
# on the port nets. The buffers themselves may still be sized.
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![string match clk_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend port_nets [[$bterm getNet] getName]
    }
}
set_dont_touch [get_nets $port_nets]

# --------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------
# The macros are clocked after the tree, from a buffer of their
# own at each pin channel, so that they can lead their registers.
# A macro behind a clock gate gives up the gate's clock pin instead,
# and the gate moves to the channel.
proc macro_gate {inst} {
    foreach driver [[[$inst findITerm clk] getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

set sram_macros {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [macro_gate $inst]
    set iterm [expr {$gate eq "" ? [$inst findITerm clk] : [$gate findITerm CLK]}]
    if {[[$iterm getNet] getName] ne "clk_core"} {
        error "cts: [$inst getName] is not clocked by clk_core"
    }
    $iterm disconnect
    lappend sram_macros $inst
    lappend sram_clock_pins $iterm
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_core"

# --------------------------------------------------------------
# Trunk buffer and trees
# --------------------------------------------------------------
# Central band from the macro rows, as in the guides
set core [$block getCoreArea]
set band_top    [$core yMax]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { set band_top [expr {min($band_top, [$box yMin])}] }
    if {[$box yMin] == [$core yMin]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
}
set trunk_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set trunk_y [ord::dbu_to_microns [expr {($band_top + $band_bottom) / 2}]]

set trunk [insert_buffer -buffer_cell $env(TRUNK_BUFFER) -net [get_nets clk_core] \
    -location [list $trunk_x $trunk_y] -buffer_name clk_core_trunk -net_name clk_core_trunk]

clock_tree_synthesis -max_skew $env(CTS_MAX_SKEW_PS)
report_cts -out_file $out/cts.rpt
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# SRAM clock buffers
# --------------------------------------------------------------
# Each pair of facing macros shares a pin channel, and one buffer
# in the channel drives both clock pins. The channel buffers of a
# row hang on a row buffer at the trunk, which taps the clock ahead
# of or behind the trunk buffer, so that the macros lead the mean
# register arrival at the fast corner by about SRAM_CLOCK_LEAD_PS.
# The lead pays the 50 ps hold of the SRAM inputs.
set ::clock_tree_built 1
set buffer_master [[ord::get_db] findMaster $env(SRAM_CLOCK_BUFFER)]

proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The buffer takes the name with _buffer, its output net the name
# itself, so that no instance and net share one.
proc clock_buffer {name location input} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Row buffers at the trunk. Both start behind the trunk buffer,
# since a row buffer ahead of it loads the trunk's input net and
# delays every register while the other row is timed.
set row_x [ord::microns_to_dbu $trunk_x]
set inset [ord::microns_to_dbu 2.0]
set row_buffers [dict create \
    north [clock_buffer sram_clock_north [list $row_x [expr {$band_top - $inset}]] [[$trunk findITerm Y] getNet]] \
    south [clock_buffer sram_clock_south [list $row_x [expr {$band_bottom + $inset}]] [[$trunk findITerm Y] getNet]]]

# Channels between facing macros. The buffer stands in the
# channel as near the clock pins as the channel rows reach: at the
# mouth in the south row, deep in the channel in the north row,
# where the pins are at the far end.
set reach [ord::microns_to_dbu [expr {$env(CHANNEL_ROWS_UM) - 1.0}]]
set channels {}
foreach left $sram_macros left_pin $sram_clock_pins {
    set left_box [$left getBBox]
    foreach right $sram_macros right_pin $sram_clock_pins {
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap < [ord::microns_to_dbu 5.0] || $gap > [ord::microns_to_dbu 12.0]} continue
        if {[$right_box yMax] < [$left_box yMin] || [$right_box yMin] > [$left_box yMax]} continue
        set row [expr {[$left_box yMax] == [$core yMax] ? "north" : "south"}]
        set pin_y [lindex [center [[$left findITerm clk] getBBox]] 1]
        set spot_x [expr {([$left_box xMax] + [$right_box xMin]) / 2}]
        if {$row eq "north"} {
            set spot_y [expr {min($pin_y, min([$left_box yMin], [$right_box yMin]) + $reach)}]
        } else {
            set spot_y [expr {max([$left_box yMax], [$right_box yMax]) - [ord::microns_to_dbu 1.0]}]
        }
        lappend channels [list $left $right [list $spot_x $spot_y] $row $left_pin $right_pin]
    }
}
if {[llength $channels] * 2 != [llength $sram_clock_pins]} {
    error "cts: [llength $channels] pin channels for [llength $sram_clock_pins] SRAMs"
}

set sram_buffers {}
foreach channel $channels {
    lassign $channel left right spot row left_pin right_pin
    set buffer [clock_buffer "sram_clock_[llength $sram_buffers]" $spot \
        [[[dict get $row_buffers $row] findITerm Y] getNet]]
    $left_pin connect [[$buffer findITerm Y] getNet]
    $right_pin connect [[$buffer findITerm Y] getNet]
    lappend sram_buffers $buffer

    # Gates beside the buffer, one on each side. The synthesized
    # gate is too weak for the macro's clock pin and would cost the
    # lead about 70 ps, so it takes a stronger cell.
    set side [ord::microns_to_dbu 1.5]
    foreach pin [list $left_pin $right_pin] offset [list -$side $side] {
        set gate [$pin getInst]
        if {[[$gate getMaster] isBlock]} continue
        $gate swapMaster [[ord::get_db] findMaster $env(SRAM_GATE_CELL)]
        $gate setLocation [expr {[lindex $spot 0] + $offset}] [lindex $spot 1]
        $gate setPlacementStatus PLACED
    }
}
global_connect
detailed_placement

# Launching registers of each channel: the registers whose outputs
# reach the inputs of the channel's two SRAMs through logic, found
# by walking the netlist back from the input pins.
proc launching_registers {macros} {
    set seen {}
    set found {}
    set todo {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend todo $iterm }
        }
    }
    while {[llength $todo]} {
        set iterm [lindex $todo end]
        set todo [lreplace $todo end end]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend found [$inst findITerm CLK]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend todo $input }
                }
            }
        }
    }
    return $found
}

# SRAM_LEAD_REFERENCE says what a lead counts from: "mean", the mean
# arrival of all clk_core registers; "launchers", the mean arrival
# of the channel's own launching registers, so that a channel fed
# from registers on an early branch of the tree gets the lead that
# its inputs' hold needs.
set lead_reference [expr {[info exists env(SRAM_LEAD_REFERENCE)] ? $env(SRAM_LEAD_REFERENCE) : "mean"}]
if {$lead_reference ni {mean launchers}} { error "cts: SRAM_LEAD_REFERENCE is $lead_reference" }
set channel_launchers {}
if {$lead_reference eq "launchers"} {
    foreach channel $channels {
        set pins [lmap iterm [launching_registers [lrange $channel 0 1]] {
            get_pins "[[$iterm getInst] getName]/CLK"}]
        if {![llength $pins]} { error "cts: no launching registers for [[lindex $channel 0] getName]" }
        lappend channel_launchers $pins
    }
}

proc channel_reference {index} {
    global lead_reference channel_launchers register_mean
    if {$lead_reference eq "mean"} { return $register_mean }
    set pins [lindex $channel_launchers $index]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [fast_arrival $pin]}] }
    expr {$total / [llength $pins]}
}

# Arrivals from global routes; placement estimates read long
# clock wires slower.
proc sram_leads {} {
    global channels register_mean
    global_route
    estimate_parasitics -global_routing
    set register_mean [mean_clock_arrival clk_core fast]
    set leads {}
    set index 0
    foreach channel $channels {
        dict lappend leads [lindex $channel 3] \
            [expr {[channel_reference $index] - [fast_arrival [get_pins [[lindex $channel 0] getName]/clk]]}]
        incr index
    }
    return $leads
}

# Row taps and drives
# Behind the trunk buffer a row leads about 30 ps less than ahead
# of it, and the aim can lie between the two taps. A weaker row
# buffer is slower on the long row net, so each row is timed on
# both taps with each cell below. The row keeps the pair whose
# least lead is nearest the aim, because the channel with the
# least lead sets the hold of the row's SRAM inputs.
set row_cells [list $env(SRAM_CLOCK_BUFFER) BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R]
set taps [dict create "ahead of" [[$trunk findITerm A] getNet] behind [[$trunk findITerm Y] getNet]]
set row_choice {}
dict for {row buffer} $row_buffers {
    set best {}
    dict for {tap net} $taps {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        foreach cell $row_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set lead [tcl::mathfunc::min {*}[dict get [sram_leads] $row]]
            puts [format "cts: %s SRAMs lead by at least %.1f ps %s the trunk buffer through %s" $row $lead $tap $cell]
            if {![llength $best] || abs($lead - $env(SRAM_CLOCK_LEAD_PS)) < abs([lindex $best 0] - $env(SRAM_CLOCK_LEAD_PS))} {
                set best [list $lead $tap $cell]
            }
        }
    }
    lassign $best lead tap cell
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [dict get $taps $tap]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    dict set row_choice $row "$tap the trunk buffer through $cell"
}
sram_leads
set sram_report [open $out/sram_clocks.txt w]
puts $sram_report [format "# clk_core register mean %.1f ps at the fast corner" $register_mean]
dict for {row choice} $row_choice {
    puts $sram_report "# $row row $choice"
}
puts $sram_report "# leads count from the $lead_reference arrival"
puts $sram_report [format "%-16s %10s %8s %12s  %s" buffer arrival_ps lead_ps reference_ps macros]
set index 0
foreach buffer $sram_buffers channel $channels {
    set arrival [fast_arrival [get_pins [[lindex $channel 0] getName]/clk]]
    set reference [channel_reference $index]
    puts $sram_report [format "%-16s %10.1f %8.1f %12.1f  %s %s" [$buffer getName] $arrival \
        [expr {$reference - $arrival}] $reference [[lindex $channel 0] getName] [[lindex $channel 1] getName]]
    incr index
}
close $sram_report
set_dont_touch [concat [dict values [dict map {row buffer} $row_buffers {$buffer getName}]] \
    [lmap buffer $sram_buffers {$buffer getName}]]

# --------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------
# Port budgets now count from the mean register arrival, and the
# shift mode joins so that its paths are repaired too.
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
add_mode_scenes shift
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_MARGIN_PS)

set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_timing -hold -hold_margin $env(HOLD_MARGIN_PS)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
check_supplies

# --------------------------------------------------------------
# Reports and results
# --------------------------------------------------------------
estimate_parasitics -placement
set stage cts
source flow/stage_report.tcl

set summary [open $out/cts.txt a]
puts $summary [format "%-20s %12d" hold_cells $hold_cells]
close $summary

write_db      $out/$env(DESIGN_TOP).odb
write_def     $out/$env(DESIGN_TOP).def
write_verilog $out/$env(DESIGN_TOP).v
