# ==============================================================
# macros.tcl   Bank rows and end pairs along north and south
# ==============================================================
# Expects base_width, core_width and core_height (um) from the
# floorplan script. Every pair is a mirrored (MY) macro, a pin
# channel and an R0 macro, so both pin edges face the channel.

set block   [ord::get_db_block]
set channel $env(PIN_CHANNEL_UM)
set gap     $env(PAIR_GAP_UM)
set channels {}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macros by master name and instance path
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Places a pair whose east edge is at east_x; returns its west edge.
proc place_pair {left right east_x row_y north} {
    global channel core_height
    lassign [macro_size $right] right_w right_h
    lassign [macro_size $left] left_w left_h
    set right_x [snap [expr {$east_x - $right_w}] 0.054]
    set left_x  [snap [expr {$right_x - $channel - $left_w}] 0.054]
    set right_y [expr {$north ? $core_height - $right_h : $row_y}]
    set left_y  [expr {$north ? $core_height - $left_h : $row_y}]
    place_macro -macro_name [$right getName] -location [list $right_x $right_y] -orientation R0
    place_macro -macro_name [$left getName]  -location [list $left_x $left_y]   -orientation MY
    lappend ::channels [list [expr {$left_x + $left_w}] $right_x $north [expr {max($left_h, $right_h)}]]
    return $left_x
}

# --------------------------------------------------------------
# Channel banks
# --------------------------------------------------------------
# Banks 0 to 3 form the north row and 4 to 7 the south row, west
# to east, so that banks b and b+4 stand one above the other.
set banks {}
foreach inst [find_macros fakeram_256x64 {u_chan\.g_bank\\?\[[0-9]+\\?\]\.u_ram_(lo|hi)\.}] {
    regexp {g_bank\\?\[([0-9]+)\\?\]\.u_ram_(lo|hi)} [$inst getName] -> bank half
    dict set banks $bank $half $inst
}
if {[dict size $banks] != 8} {
    error "macros: found [dict size $banks] channel banks, expected 8"
}

set banks_east [snap [expr {$base_width * (1.0 - $env(EAST_CLEAR_PCT) / 100.0)}] 0.054]
set row_west {}
foreach {row first} {north 0 south 4} {
    set east_x $banks_east
    for {set bank [expr {$first + 3}]} {$bank >= $first} {incr bank -1} {
        set west_x [place_pair [dict get $banks $bank lo] [dict get $banks $bank hi] $east_x 0 [expr {$row eq "north"}]]
        set east_x [expr {$west_x - $gap}]
    }
    dict set row_west $row $east_x
}

# --------------------------------------------------------------
# End pairs
# --------------------------------------------------------------
# The candidate queue and the user table close the north row at
# its west end; the result buffer and the SNR memory close the
# south row.
set queue  [lindex [find_macros fakeram7_256x34 {^u_queue_ram\.}] 0]
set table  [lindex [find_macros fakeram7_128x64 {^u_utab_ram\.}] 0]
set result [lindex [find_macros fakeram_256x64 {^u_result_ram\.}] 0]
set snr    [lindex [find_macros fakeram_256x64 {^u_snr_ram\.}] 0]
foreach {name inst} [list queue $queue table $table result $result snr $snr] {
    if {$inst eq ""} { error "macros: no $name memory found" }
}

set north_row_west [place_pair $queue $table [dict get $row_west north] 0 1]

# Decided once from the base outline, so the reduced block keeps it.
if {$base_width >= $env(SNR_IN_ROW_MIN_UM)} {
    set south_west [place_pair $result $snr [dict get $row_west south] 0 0]
} else {
    lassign [macro_size $result] result_w result_h
    lassign [macro_size $snr] snr_w snr_h
    set result_x [snap [expr {[dict get $row_west south] - $result_w}] 0.054]
    place_macro -macro_name [$result getName] -location [list $result_x 0] -orientation R0
    place_macro -macro_name [$snr getName] -location [list 1.08 [expr {$result_h + 4.32}]] -orientation R0
    set south_west $result_x
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Edges of the central band
lassign [macro_size [dict get $banks 0 lo]] bank_w bank_h
set south_row_top    $bank_h
set north_row_bottom [expr {$core_height - $bank_h}]

# --------------------------------------------------------------
# Pin channels
# --------------------------------------------------------------
# Rows deeper in a channel than the tap reach from its mouth are
# removed after tapcell (deep_channels); the SRAM input buffers
# sit at the mouth.
set reach $env(CHANNEL_ROWS_UM)
set deep_channels {}
foreach entry $channels {
    lassign $entry west_x east_x north depth
    if {$depth <= $reach} continue
    if {$north} {
        lappend deep_channels [list $west_x [expr {$core_height - $depth + $reach}] $east_x $core_height]
    } else {
        lappend deep_channels [list $west_x 0 $east_x [expr {$depth - $reach}]]
    }
}
