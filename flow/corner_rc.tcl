# Wire values by corner

# Scale the platform's wire capacitance to the slow and fast corners, as
# sign-off extracts them: 1.12 times at the slow corner and 0.88 times at the
# fast one. The resistance stays as the platform gives it.
set spread [dict create slow 1.12 fast 0.88]
if {[info exists rc_corners]} {
  set spread [dict filter $spread key {*}$rc_corners]
}
set layer_values {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
dict for {corner scale} $spread {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
