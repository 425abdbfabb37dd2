# ==============================================================
# scan_swap.tcl   Flip-flops to SDFH scan flops
# ==============================================================
# Every positive-edge DFFHQN becomes the SDFH of its size and
# flavor, under the same name, with SE on scan_en. SI stays open
# until the chains are stitched after global placement. The reset
# synchronizer stages stay plain flops outside the chains, so that
# they keep sampling the reset pins during shift; so do the two
# stages that copy rst_reg_n into clk_core in the designs with the
# request arming of release 1.1 (SYNC_STAGES = 8 there), and the two
# that copy rst_core_n into clk_reg in those with the register
# acknowledge patch (SYNC_STAGES = 10).

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set kept_pattern {^(u_rst_(core|tx|reg)|u_reg\.u_sync_(reg|core)_reset)\.stage[12]}
set kept_expected [expr {[info exists env(SYNC_STAGES)] ? $env(SYNC_STAGES) : 6}]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} continue
    if {[regexp $kept_pattern [$inst getName]]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

set left [expr {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]] - $kept}]
puts "scan_swap: $swapped flops swapped, $kept synchronizer stages kept, $left other plain flops left"
if {$left} { error "scan_swap: $left plain flops have no scan twin" }
if {$kept != $kept_expected} { error "scan_swap: $kept reset synchronizer stages found, $kept_expected expected" }
