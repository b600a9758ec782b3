# Signal layers at 0.25 fF/um, far above what extraction finds on this block
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_layer_rc -layer $layer -resistance 2.0E-03 -capacitance 2.5E-04
}
set_wire_rc -signal -resistance 2.0E-03 -capacitance 2.5E-04
set_wire_rc -clock -resistance 2.0E-03 -capacitance 2.5E-04
