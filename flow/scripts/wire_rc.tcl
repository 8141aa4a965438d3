# Wire estimates at each corner
#
# The values are the platform's correlated ones (setRC.tcl of the ORFS
# platform). Sign-off takes maximum RC at the slow corner as the nominal
# capacitance times 1.12 and minimum RC at the fast corner as times 0.88,
# with resistance unchanged, so the estimates are scaled the same way.
foreach {corner factor} $rc_scale {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
