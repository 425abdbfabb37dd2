# ==============================================================
# image.tcl   Layout picture of a DEF
# ==============================================================

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $env(IMAGE_DEF)

# Cells, macros and pins only: this session drops the supply
# wires and the taps from its own copy before drawing.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

save_image -resolution $env(IMAGE_RESOLUTION) $env(IMAGE_PNG)
