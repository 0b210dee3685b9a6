# Top wire parasitics

# Scale the platform's wire capacitance to the kit's extraction, corner by corner
# On the 400 largest nets of the first routed top, the extraction read a median 1.6 times the capacitance that the
# platform's figures give the global routes, and up to 2.5 times on nets pushed round the SRAM block. Sign-off takes
# 1.12 of the nominal extraction at the slow corner and 0.88 at the fast, so the slow corner here takes 1.8 and the fast
# 1.4. Resistance stays as the platform has it.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {corner factor} {slow 1.8 fast 1.4} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
