# Routed timing fixes

fconfigure stdout -buffering line
set corner_modes 1
source [file dirname [info script]]/setup.tcl
read_db $results/11_skew.odb

# give each corner its mode before the parasitics are read
# The modes take the constraints again below, once the extracted parasitics are in.
read_constraints flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source [file dirname [info script]]/eco_route.tcl
annotate_parasitics $results/11_skew.odb $results/12_eco_11_skew
set ::clock_tree_built 1
read_constraints flow/sdc/ilion_sed_func.sdc
propagate_clocks

# slack at both corners
proc timing_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-6s %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %8.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
timing_summary before

# decide what to repair
set hold_slack [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup_slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
# Within half a nanosecond the repair may also add buffers. A larger miss is the RTL's to close, and
# gets only sizing and pin swaps, which add no net to route. No buffer is removed either: that joins two
# routed nets, and the joined net's parasitics come from the incremental global route, whose tree for
# a net on the worst path of run routed-eighth reached only one of its two loads (RSZ-0074), which
# stopped the stage.
set setup_window -0.5
set repair_hold [expr {$hold_slack < 0}]
set repair_setup [expr {$setup_slack < 0}]

# The detailed router can leave a net whose wire pieces meet only by overlapping shapes: LVS joins
# them, but the extractor leaves a pin apart, and timing reads the net as open. In run
# routed-eleventh a buffer and three antenna diodes of one net were cut off so. Such nets are routed
# again here.
set split [split_nets $results/12_eco_11_skew]
set setup_moves [expr {$setup_slack >= $setup_window ? {} : {-skip_buffering -skip_buffer_removal}}]
puts [format "eco: hold %.3f ns, setup %.3f ns, repair hold %s, repair setup %s, %d split nets to route again" \
  $hold_slack $setup_slack [expr {$repair_hold ? "yes" : "no"}] [expr {$repair_setup ? "yes" : "no"}] [llength $split]]
if {!$repair_hold && !$repair_setup && [llength $split] == 0} {
  puts "eco: nothing within reach of an ECO, the routed database stands"
  write_db $results/12_eco.odb
  exit
}

# repair hold first, then setup, on the routed parasitics
start_edits $split
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_passes $::env(ECO_REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning {*}$setup_moves -verbose
}

finish_edits eco
write_db $results/12_eco.odb

# slack after the edits, with the new wires extracted
annotate_parasitics $results/12_eco.odb $results/12_eco_12_eco
timing_summary after
set split [split_nets $results/12_eco_12_eco]

# A hold repair met with its margin before routing can still miss once the new wires are extracted:
# in run routed-tenth one crossing from the register file into the capture settings came out 4 ps
# short at the fast corner. Such a miss gets one more hold round, at twice the margin, routed and
# extracted like the first.
set hold_slack [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$hold_slack < 0 || [llength $split] > 0} {
  puts [format "eco: hold %.3f ns and %d split nets on the extracted wires, one more round" $hold_slack [llength $split]]
  start_edits $split
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose
  }
  finish_edits eco_hold
  write_db $results/12_eco.odb
  annotate_parasitics $results/12_eco.odb $results/12_eco_12_eco_hold
  timing_summary hold
  set split [split_nets $results/12_eco_12_eco_hold]
}
if {[llength $split] > 0} {
  puts "eco: [llength $split] nets still split after two routes: $split"
}
