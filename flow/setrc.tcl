# Layer parasitics for the flow's estimates

# Nominal values fitted to sign-off's extraction
# Per-layer values are fitted, net by net, to the extraction of the routed layout for every net over 20 fF, with
# the global route's estimate as the model. Resistance comes out near the LEF's sheet values, 4 to 5 times below
# the platform's on Metal2 and Metal3, and a via near the LEF's 20 ohm a cut. Metal5 carries about twice the
# platform's capacitance. Units are kohm and pF per um, and kohm per via.
set layers {
    Metal1 8.54576e-03 1e-10
    Metal2 4.61e-04 1.223e-04
    Metal3 4.23e-04 1.501e-04
    Metal4 4.54e-04 1.313e-04
    Metal5 4.80e-04 1.528e-04
}
set vias {Via1 1.6e-02 Via2 1.6e-02 Via3 1.6e-02 Via4 1.6e-02 TopVia1 4.0e-04 TopVia2 2.2e-04}

# Placement estimates, fitted the same way to the Steiner trees of the routed placement
set signal_wire {1.646e-03 1.580e-04}
set clock_wire {1.969e-03 1.563e-04}

# Scale the capacitance by corner as sign-off does
# Resistance is not scaled. A corner of another name takes the nominal values.
set scales {slow 1.12 typ 1.0 fast 0.88}
foreach corner [sta::scenes] {
    set scale [expr {[dict exists $scales $corner] ? [dict get $scales $corner] : 1.0}]
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $vias {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    lassign $signal_wire resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $clock_wire resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
