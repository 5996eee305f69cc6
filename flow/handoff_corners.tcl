# GRANULITE-TCR hand-off corners

# Name each corner as sign-off does, with the capacitance scale that sign-off puts on the
# extracted parasitics there.
set handoff_corners {
    slow_1p08V_125C {role slow scale 1.12}
    typ_1p20V_25C   {role typ scale 1.0}
    fast_1p32V_m40C {role fast scale 0.88}
}

# libraries of one corner
proc handoff_libs {corner} {
    global handoff_corners kit macro_names
    set role [dict get $handoff_corners $corner role]
    if {$role ne "typ"} {
        return [corner_libs $role]
    }
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    foreach name $macro_names {
        lappend libs $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
    }
    return $libs
}
