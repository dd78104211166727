# Wire parasitics for estimates

# Values are nominal and come from run routed-third, fitted per net against the kit's extraction of
# the routed layout. Capacitance is scaled at each corner as the extraction scales it. The fit is
# over all nets, and the failing paths of that run cross more detoured and coupled wire than the
# average, so capacitance is raised by 6%. That brought estimated setup slack within 0.2 ns of the
# extracted slack at placement (-1.939 against -2.074 ns) and at global route (-2.045 ns).
set wire_detour 1.06
set wire_corners 0
# The loop's names are its own, since scripts that source this file keep a corner of their own.
foreach {wire_corner wire_scale} [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] {
  if {[sta::find_scene $wire_corner] eq "NULL"} {
    continue
  }
  incr wire_corners
  set farads [expr {$wire_scale * $wire_detour}]

  # routing layers, kohm/um and pF/um
  # Resistance is the rules' value at minimum width. Capacitance is the per-layer fit over 8.96 m of
  # routed signal wire, taken at nominal.
  set_layer_rc -corner $wire_corner -layer Metal1 -resistance 6.875e-4 -capacitance [expr {$farads * 0.928e-4}]
  set_layer_rc -corner $wire_corner -layer Metal2 -resistance 4.40e-4 -capacitance [expr {$farads * 1.678e-4}]
  set_layer_rc -corner $wire_corner -layer Metal3 -resistance 4.40e-4 -capacitance [expr {$farads * 1.913e-4}]
  set_layer_rc -corner $wire_corner -layer Metal4 -resistance 4.40e-4 -capacitance [expr {$farads * 1.807e-4}]
  set_layer_rc -corner $wire_corner -layer Metal5 -resistance 4.40e-4 -capacitance [expr {$farads * 1.919e-4}]

  # vias, kohm a cut
  # These are the RESISTANCE of each via in the kit's technology LEF, which the extraction uses too.
  # The platform's 2 ohm for Via1 to Via4 is a tenth of that.
  set_layer_rc -corner $wire_corner -via Via1 -resistance 20e-3
  set_layer_rc -corner $wire_corner -via Via2 -resistance 20e-3
  set_layer_rc -corner $wire_corner -via Via3 -resistance 20e-3
  set_layer_rc -corner $wire_corner -via Via4 -resistance 20e-3
  set_layer_rc -corner $wire_corner -via TopVia1 -resistance 4e-3
  set_layer_rc -corner $wire_corner -via TopVia2 -resistance 2.2e-3

  # placement estimate, per um of Steiner length
  # Capacitance is the extracted total over the estimate's Steiner length (signal 1,662 pF over
  # 8.62 m, clock 118 pF over 0.73 m, at nominal), so it includes detour, vias and pins. Resistance
  # is the same ratio weighted by each net's capacitance, which keeps the vias of short nets from
  # inflating the long ones.
  set_wire_rc -corner $wire_corner -signal -resistance 1.51e-3 -capacitance [expr {$farads * 1.928e-4}]
  set_wire_rc -corner $wire_corner -clock -resistance 1.39e-3 -capacitance [expr {$farads * 1.614e-4}]
}
if {!$wire_corners} {
  error "wire_rc: the session has neither a slow nor a fast corner"
}
