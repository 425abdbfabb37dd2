# ==============================================================
# pdn.tcl   Rails, straps over core and SRAMs, M7 supply pins
# ==============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------
# M5 and M6 run over the SRAMs too, where M5 picks up their M4
# rails. The M7 straps are the block's supply pins and stand far
# apart to leave tracks for the transmit bus.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $env(PDN_M5_PITCH_UM) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $env(PDN_M6_PITCH_UM) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $env(PDN_M7_WIDTH_UM) -spacing 1.0 \
    -pitch $env(PDN_M7_PITCH_UM) -offset $env(PDN_M7_OFFSET_UM)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the kit's via spacing; the wider cut
# pitch keeps them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
