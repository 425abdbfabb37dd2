# ==============================================================
# pins.tcl   Port positions by interface and edge
# ==============================================================
# North, south and west pins stand at absolute positions taken
# from the base outline, so they stay put when the east edge moves.
# East pins keep their order and layers on whatever east edge the
# outline has. Expects base_width, core_width, core_height and the
# macro rows from the floorplan and macro scripts.

set band_low   [expr {$south_row_top + 2.0}]
set band_high  [expr {$north_row_bottom - 2.0}]
set clearance  0.2

# Supply straps that a pin on the same layer must clear, as
# {offset pitch extent}; the extent covers the VDD and VSS pair.
set straps [dict create \
    M5 [list 0.300 $env(PDN_M5_PITCH_UM) 0.312] \
    M6 [list 0.513 $env(PDN_M6_PITCH_UM) 0.672] \
    M7 [list $env(PDN_M7_OFFSET_UM) $env(PDN_M7_PITCH_UM) [expr {2 * $env(PDN_M7_WIDTH_UM) + 1.0}]]]

proc on_strap {layer position} {
    global straps clearance
    if {![dict exists $straps $layer]} { return 0 }
    lassign [dict get $straps $layer] offset pitch extent
    set phase [expr {fmod($position - $offset + $clearance, $pitch)}]
    expr {$phase >= 0 && $phase < $extent + 2 * $clearance}
}

# Spreads ports evenly from first to last along an edge, on two
# alternating layers, stepping past the straps; returns the
# positions used so that another edge can repeat them.
proc spread_pins {ports edge layers first last {positions {}}} {
    global core_width core_height
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set used {}
    set previous [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % 2}]]
        if {[llength $positions]} {
            set position [lindex $positions $index]
        } else {
            set position [expr {$first + $index * $step}]
            if {[dict exists $previous $layer]} {
                set position [expr {max($position, [dict get $previous $layer] + 0.2)}]
            }
            while {[on_strap $layer $position]} { set position [expr {$position + 0.016}] }
            dict set previous $layer $position
        }
        lappend used $position
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $core_width $position] }
            north { set location [list $position $core_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
    }
    return $used
}

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# --------------------------------------------------------------
# West: scheduler, core clock and reset, scan
# --------------------------------------------------------------
# Candidates enter at the north end beside the queue, results
# leave at the south end beside the result buffer.
set west [concat \
    [lreverse [bus sch_res_data 63]] sch_res_ready sch_res_valid \
    [lreverse [bus scan_out 7]] [lreverse [bus scan_in 7]] scan_en scan_mode \
    rst_core_n clk_core \
    [lreverse [bus sch_cand_data 33]] sch_cand_ready sch_cand_valid]
spread_pins $west west {M4 M6} $band_low $band_high

# --------------------------------------------------------------
# East: channel write
# --------------------------------------------------------------
set east [concat [bus chw_data 127] [bus chw_addr 11] chw_ready chw_valid]
spread_pins $east east {M4 M6} $band_low $band_high

# --------------------------------------------------------------
# North and south: transmit bus
# --------------------------------------------------------------
# The bus runs over the bank rows between 25% and 85% of the base
# width, each bit at the same x on both edges.
set bus_first [expr {0.25 * $base_width}]
set bus_last  [expr {0.85 * $base_width}]
set used [spread_pins [concat txb_in_valid [bus txb_in_data 287]] north {M5 M7} $bus_first $bus_last]
spread_pins [concat txb_out_valid [bus txb_out_data 287]] south {M5 M7} $bus_first $bus_last $used

# --------------------------------------------------------------
# North: register port, transmit and register clocks
# --------------------------------------------------------------
# Above the west end of the north row, clear of the bus
set register [concat clk_reg rst_reg_n reg_req reg_we [bus reg_addr 11] [bus reg_wdata 31] \
    reg_ack [bus reg_rdata 31] rst_tx_n clk_tx]
spread_pins $register north {M5 M7} [expr {$north_row_west + 1.0}] [expr {$bus_first - 2.0}]
