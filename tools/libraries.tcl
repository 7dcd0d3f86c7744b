# SS libraries: LVT first, as it sets the units and the flops; macros last
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x28} {
    lappend libraries $libdir/$macro.lib
}
