# ==============================================================
# libs.tcl   Technology, cell and macro views, slow corner
# ==============================================================

set platform $env(PLATFORM_DIR)
set macros   {fakeram_256x64 fakeram7_256x34 fakeram7_128x64}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Timing views at SS, 0.63 V, 100 C; RVT first for ps and fF
foreach flavor $env(SYNTH_FLAVORS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
