# ==============================================================
# corners.tcl   Views for the slow and fast corners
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

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------
# SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, RVT first for ps
# and fF. The kit's later SIMPLE release has no SS view, so both
# corners keep the earlier one. The SRAMs have a typical view only
# and take it at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $env(SYNTH_FLAVORS) {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${tag}_nldm_2\[0-2\]*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Scenes of a further mode at both corners. The SRAM views are one
# file, read once for each corner, so either copy serves.
proc add_mode_scenes {mode} {
    foreach {corner tag} {slow SS fast FF} {
        set libraries {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match *_${tag}_* $name] || ([string match fakeram* $name] && $name ni $libraries)} {
                lappend libraries $name
            }
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}
