# ==============================================================
# scan_stitch.tcl   Eight scan chains, stitched by location
# ==============================================================
# Chains 0 to 4 take the clk_core flops in five horizontal strips,
# chain 5 the first transmit stage, chain 6 the second and chain 7
# the clk_reg flops, so no chain mixes clocks. Each chain runs east
# along the lower half of its strip and back west along the upper
# half, between its ports on the west edge. SDFH has only QN, so
# every flop inverts the shifted data.

set block [ord::get_db_block]
set db    [ord::get_db]

# Clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# East along the lower half, west along the upper half
proc loop_order {flops} {
    set by_y [lsort -integer -index 2 [lmap flop $flops {list $flop {*}[location $flop]}]]
    set half [expr {[llength $by_y] / 2}]
    set out  [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $out $back] {lindex $entry 0}
}

# --------------------------------------------------------------
# Flops by chain
# --------------------------------------------------------------
set core_flops {}
set chains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    switch $clock {
        clk_core { lappend core_flops $inst }
        clk_tx   { dict lappend chains [expr {[string match *stage1* [$inst getName]] ? 5 : 6}] $inst }
        clk_reg  { dict lappend chains 7 $inst }
        default  { error "scan_stitch: [$inst getName] has no clock port behind it" }
    }
}

set core_chains 5
set by_y [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [location $flop] 1]}]]
set size [expr {int(ceil([llength $by_y] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [lmap entry [lrange $by_y [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {lindex $entry 0}]
}

# --------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------
# A flop whose D comes straight from a port or from a flop of
# another clock may be a synchronizer's first stage, and no chain
# ends there.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {![string match SDFH* [[$source getMaster] getName]] && ![string match DFF* [[$source getMaster] getName]]} { return 0 }
    expr {[clock_root [[$source findITerm CLK] getNet]] ne $clock}
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $env(PLACE_DIR)/chains.txt w]
puts $record "# chain clock position instance; every flop inverts (SDFH QN)"

for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
    if {![dict exists $chains $chain] || ![llength [dict get $chains $chain]]} {
        error "scan_stitch: chain $chain has no flops"
    }
    set order [loop_order [dict get $chains $chain]]
    set clock [clock_root [[[lindex $order 0] findITerm CLK] getNet]]

    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $order $index] $clock]} {incr index -1} {}
    if {$index < 0} { error "scan_stitch: chain $chain has only synchronizer flops" }
    if {$index != $last} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        puts $record "$chain $clock $position [$flop getName]"
        incr position
    }

    # The RTL ties scan_out low. The port buffer is taken over by
    # the last flop, and the tie goes once nothing reads it.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [location [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}
close $record
