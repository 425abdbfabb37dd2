# ==============================================================
# scan_chains.tcl   Chain list of a netlist stitched before
# ==============================================================
# Expects out (the stage folder). Each chain is followed from its
# scan input to its scan output through buffers and inverters, and
# written to chains.txt in the format of the stitch.

set block [ord::get_db_block]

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

# Next scan input or scan output on a net
proc next_scan {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" &&
            [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [next_scan [$output getNet]]
            if {[llength $found]} { return $found }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    return {}
}

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
set record [open $out/chains.txt w]
puts $record "# chain clock position instance; every flop inverts (SDFH QN)"
set listed [dict create]

for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_chains: scan_in\[$chain\] drives nothing"
    }
    set net [$bterm getNet]
    set clock ""
    set position 0
    while 1 {
        set found [next_scan $net]
        if {![llength $found]} { error "scan_chains: chain $chain breaks after $position flops" }
        lassign $found kind object
        if {$kind eq "port"} break

        set name [$object getName]
        if {[dict exists $listed $name]} { error "scan_chains: $name is in chain $chain and chain [dict get $listed $name]" }
        dict set listed $name $chain
        if {$clock eq ""} { set clock [clock_root [[$object findITerm CLK] getNet]] }
        puts $record "$chain $clock $position $name"
        set net [[$object findITerm QN] getNet]
        incr position
    }
    if {$object ne "scan_out\[$chain\]"} { error "scan_chains: chain $chain ends at $object" }
    puts "scan_chains: chain $chain on $clock, $position flops"
}
close $record
