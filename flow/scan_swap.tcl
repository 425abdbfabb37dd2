# ==============================================================
# scan_swap.tcl   Flip-flops to SDFH scan flops
# ==============================================================
# Every positive-edge DFFHQN becomes the SDFH of its size and
# flavor, under the same name, with SE on scan_en. SI stays open
# until the chains are stitched after global placement. The reset
# synchronizers use asynchronous-clear flops, which have no scan
# twin and stay as they are.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} continue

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

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left} { error "scan_swap: $left plain flops have no scan twin" }
