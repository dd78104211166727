# Routed timing fixes

fconfigure stdout -buffering line
source [file dirname [info script]]/setup.tcl
read_db $results/11_fill.odb
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extract each corner's RC in a session of its own
# Extraction in this session would alter the router's patches, and the detailed router then stops on
# them as non-orthogonal wires (DRT-1010) when it routes the repaired nets.
proc annotate_parasitics {odb} {
  set prefix $::results/12_eco_[file rootname [file tail $odb]]
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -threads $::env(NUM_CORES) -exit \
    flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
annotate_parasitics $results/11_fill.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ilion_sed_func.sdc
set_propagated_clock [all_clocks]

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
# Leave the register ports out of hold. With both corners loaded, the forwarded clock takes the slow
# corner's latency up to the divider at the fast corner too, which shows some 1.6 ns of false hold
# misses on the s_axil_ ports. Sign-off judges these ports one corner at a time.
set register_ports [get_ports s_axil_*]
set_false_path -hold -to $register_ports
set_false_path -hold -from $register_ports
set hold_slack [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup_slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
# Within half a nanosecond the repair may also add buffers. A larger miss is the RTL's to close, and
# gets only sizing and pin swaps, which add no net to route.
set setup_window -0.5
set repair_hold [expr {$hold_slack < 0}]
set repair_setup [expr {$setup_slack < 0}]
set setup_moves [expr {$setup_slack >= $setup_window ? {} : {-skip_buffering}}]
puts [format "eco: hold %.3f ns, setup %.3f ns, repair hold %s, repair setup %s" $hold_slack $setup_slack \
  [expr {$repair_hold ? "yes" : "no"}] [expr {$repair_setup ? "yes" : "no"}]]
if {!$repair_hold && !$repair_setup} {
  puts "eco: nothing within reach of an ECO, the routed database stands"
  write_db $results/12_eco.odb
  exit
}

# each net's pins and their places, to find the wires that the edits break
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrigin]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair hold first, then setup, on the routed parasitics
remove_fillers
global_route -start_incremental
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
unset_path_exceptions -hold -to $register_ports
unset_path_exceptions -hold -from $register_ports
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_passes $::env(ECO_REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning {*}$setup_moves -verbose
}

# move only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# take the wires off every net whose pins changed or moved, and route those nets again
set pins_after [net_pins]
set rerouted 0
dict for {name places} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc.rpt -verbose 1

# rerouted long nets can break the antenna rules again
set round 0
while {[check_antennas -report_file $reports/eco_antennas.txt] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
  incr round
  puts "eco: antenna repair, round $round"
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10
  detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc.rpt -verbose 1
}

# fill again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $results/12_eco.odb

# slack after the edits, with the new wires extracted
annotate_parasitics $results/12_eco.odb
timing_summary after
