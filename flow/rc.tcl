# WIRE PARASITICS FOR ESTIMATES
# Fitted by flow/rc_fit.py to the sign-off extraction of run r07 (slow corner, whose capacitance the
# sign-off scales by 1.12; the fast corner by 0.88). The platform's figures put Metal5 at 0.086 fF/um
# against 0.20 extracted, so long nets over the macros read half their load at global routing, and
# the wires at five times their resistance.
set rc_layers {
    Metal1 0.80e-3 1.60e-4
    Metal2 0.44e-3 1.63e-4
    Metal3 0.44e-3 1.75e-4
    Metal4 0.44e-3 1.62e-4
    Metal5 0.44e-3 2.02e-4
}
set rc_corners {slow 1.0 fast 0.786}
# A session with one corner reads the slow libraries and takes the slow figures
set rc_scenes [sta::scenes]
foreach scene $rc_scenes {
    set scale [expr {[dict exists $rc_corners $scene] ? [dict get $rc_corners $scene] : 1.0}]
    set corner [expr {[llength $rc_scenes] > 1 ? [list -corner $scene] : {}}]
    foreach {layer resistance capacitance} $rc_layers {
        set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$corner -via $via -resistance 20.0e-3
    }
    set_layer_rc {*}$corner -via TopVia1 -resistance 4.0e-3
    set_layer_rc {*}$corner -via TopVia2 -resistance 2.2e-3

    # Placement estimates see no detour round the macros: nets of over 0.1 pF were extracted at 1.44
    # times their placement estimate, smaller ones at 1.03 to 1.10, so the signal wires carry 1.2 times
    # the mean extracted capacitance
    set_wire_rc {*}$corner -signal -resistance 0.60e-3 -capacitance [expr {2.10e-4 * $scale}]
    set_wire_rc {*}$corner -clock -resistance 0.60e-3 -capacitance [expr {1.80e-4 * $scale}]
}
