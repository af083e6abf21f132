source $platform/setRC.tcl

# The platform's wire capacitance came from small blocks. On the fourth routed
# chip the kit's extraction gave Metal5 0.195 fF/um against the platform's
# 0.086, so long nets, which run mostly on Metal5, extracted about 1.5 times
# the global routes' estimate. Each layer takes the capacitance per micron
# fitted to that extraction over 18,538 nets (runs/chip_wire_model.rst). The
# resistance is the platform's, and the kit's sheet resistance over the
# drawn width on the two top metals.
foreach {layer resistance capacitance} {
  Metal2 2.53519e-03 1.53e-04
  Metal3 1.54329e-03 1.96e-04
  Metal4 6.31424e-04 1.76e-04
  Metal5 6.84051e-04 1.95e-04
  TopMetal1 1.28e-05 1.11e-04
  TopMetal2 7.25e-06 0.97e-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.90e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.74e-04
