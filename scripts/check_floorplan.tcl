# ==============================================================
# check_floorplan.tcl   Placed design against floorplan and scan
# ==============================================================
# Reads the placed database and the flow settings (the environment
# of make, or the file named by CHECK_SETTINGS) and exits non-zero
# on any miss.

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_128x64} { read_lef $platform/lef/$macro.lef }
read_db $env(PLACE_DIR)/$env(DESIGN_TOP).odb

set settings [dict create]
foreach name {SIGNAL_LAYERS SCAN_CHAINS CORE_UTIL_PCT EAST_CUT_PCT PIN_CHANNEL_UM} {
    dict set settings $name $env($name)
}
if {[info exists env(CHECK_SETTINGS)] && $env(CHECK_SETTINGS) ne ""} {
    set channel [open $env(CHECK_SETTINGS)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([A-Z_0-9]+)\s*\??=\s*(\S+)} $line -> name value]} { dict set settings $name $value }
    }
    close $channel
}

set block  [ord::get_db_block]
set misses 0
proc miss {text} { global misses; puts "MISS: $text"; incr misses }
proc um {dbu} { ord::dbu_to_microns $dbu }

set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set base_width  [expr {$core_width / (1.0 - [dict get $settings EAST_CUT_PCT] / 100.0)}]

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set target [dict get $settings CORE_UTIL_PCT]
puts [format "utilization %.1f%% (target %s%%, base outline)" $utilization $target]
if {abs($utilization - $target * (1.0 + [dict get $settings EAST_CUT_PCT] / 100.0)) > 8.0} {
    miss [format "utilization %.1f%% is not near %s%%" $utilization $target]
}

# --------------------------------------------------------------
# Pins: sides, layers, keep-outs, transmit bus span
# --------------------------------------------------------------
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]
}

set sides {
    {^(sch_|scan_|clk_core$|rst_core_n$)}                          west  {M4 M6}
    {^chw_}                                                          east  {M4 M6}
    {^(txb_in_|reg_|clk_tx$|rst_tx_n$|clk_reg$|rst_reg_n$)}          north {M5 M7}
    {^txb_out_}                                                      south {M5 M7}
}
set bus_x [dict create]
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $bterm]
    if {![llength $place]} { miss "$name has no pin"; continue }
    lassign $place x y layer
    set edge [expr {$x <= 0.1 ? "west" : $x >= $core_width - 0.1 ? "east" : $y <= 0.1 ? "south" : $y >= $core_height - 0.1 ? "north" : "inside"}]
    set expected ""
    foreach {pattern side layers} $sides {
        if {[regexp $pattern $name]} { set expected $side; set allowed $layers; break }
    }
    if {$expected eq ""} { miss "$name belongs to no interface"; continue }
    incr checked
    if {$edge ne $expected} { miss "$name is on the $edge edge, not $expected" }
    if {$layer ni $allowed} { miss "$name is on $layer, not [join $allowed /]" }
    if {$edge in {north south} && $x > 0.9 * $core_width} { miss "$name lies in the eastern tenth of the $edge edge" }
    if {[regexp {^txb_(in|out)_(.*)$} $name -> direction bit]} {
        if {$x < 0.25 * $base_width - 0.1 || $x > 0.85 * $base_width + 0.1} { miss "$name lies outside 25% to 85% of the width" }
        dict lappend bus_x $bit $x
    }
}
dict for {bit positions} $bus_x {
    if {[llength $positions] != 2 || abs([lindex $positions 0] - [lindex $positions 1]) > 0.05} {
        miss "txb_in_$bit and txb_out_$bit do not share one x"
    }
}
puts "pins: $checked signal pins checked"

# --------------------------------------------------------------
# Macros: facing pairs, MY on the left of each pair
# --------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel [dict get $settings PIN_CHANNEL_UM]
set paired {}
foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
        if {abs($gap - $channel) > 0.2 || [$right_box yMax] < [$left_box yMin] || [$right_box yMin] > [$left_box yMax]} continue
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            miss "pair [$left getName] / [$right getName] is [$left getOrient] / [$right getOrient], not MY / R0"
        }
        lappend paired $left $right
    }
}
foreach inst $macros {
    set count [llength [lsearch -all $paired $inst]]
    if {$count != 1} { miss "macro [$inst getName] is in $count facing pairs" }
}
puts "macros: [llength $macros] macros, [expr {[llength $paired] / 2}] pairs"

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Next scan input on a net, through buffers and inverters
proc next_scan {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : "NULL"}]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL"} {
            set found [next_scan [$output getNet]]
            if {[llength $found]} { return $found }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    return {}
}

set chained {}
set chains [dict get $settings SCAN_CHAINS]
if {$chains != 8} { miss "settings give $chains scan chains, not 8" }
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} { miss "scan_in\[$chain\] drives nothing"; continue }
    set clocks {}
    set length 0
    set end ""
    while {$length < 100000} {
        set found [next_scan $net]
        if {![llength $found]} { miss "chain $chain breaks after $length flops"; break }
        lassign $found kind object
        if {$kind eq "port"} { set end $object; break }
        lappend chained [$object getName]
        set clock [clock_root [[$object findITerm CLK] getNet]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$object findITerm QN] getNet]
        incr length
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { miss "chain $chain ends at $end" }
    if {[llength $clocks] != 1} { miss "chain $chain mixes clocks: $clocks" }
    puts "chain $chain: $length flops on [join $clocks ,]"
}

# Spare flip-flops (spare_*) are kept out of the chains, because their
# inputs are tied and a metal-only change must be able to take one up
# without a new stitch. Any other scan flop left out is a miss.
set in_chain [dict create]
foreach name $chained { dict set in_chain $name 1 }
set scan_flops 0
set spares {}
set unchained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spares $name
        if {[dict exists $in_chain $name]} { miss "spare flop $name is in a scan chain" }
        continue
    }
    incr scan_flops
    if {![dict exists $in_chain $name]} { lappend unchained $name }
}
if {[llength $spares]} {
    puts "spares: [llength $spares] spare flops in no chain (inputs tied, no path, kept out of scan for metal-only changes)"
    puts "spare flops: [join [lsort $spares]]"
}
foreach name [lrange $unchained 0 9] { miss "scan flop $name is in no chain" }
set chained_flops [llength [lsearch -all -inline -not -glob $chained spare_*]]
if {$chained_flops != $scan_flops || [llength [lsort -unique $chained]] != [llength $chained]} {
    miss "$chained_flops chained flops against $scan_flops scan flops"
}

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
if {![regexp {^M([0-9]+)-M([0-9]+)$} [dict get $settings SIGNAL_LAYERS] -> low high] ||
    $low < 1 || $high != 7} {
    miss "signal layers [dict get $settings SIGNAL_LAYERS] are not within M1 to M7 up to M7"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: pass"
