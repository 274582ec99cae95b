# Timing corners and wire parasitics

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Wire parasitics
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)

set_dont_use $::env(DONT_USE_CELLS)
