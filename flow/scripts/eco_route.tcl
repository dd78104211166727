# Routed database edits

# extract each corner's RC in a session of its own
# Extraction in the editing session would alter the router's patches, and the detailed router then
# stops on them as non-orthogonal wires (DRT-1010) when it routes the edited nets.
proc annotate_parasitics {odb prefix} {
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -threads $::env(NUM_CORES) -exit \
    flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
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

# each instance's master
proc inst_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# each net that the extractor reads as open, from the slow corner's parasitics
proc split_nets {prefix} {
  set nets [exec python3 flow/scripts/split_nets.py ${prefix}_slow.spef 2>@ stderr]
  return [split [string trim $nets] "\n"]
}

# open the routed database for edits, with the nets to route again whatever the edits do
# A split net is rerouted without its antenna diodes, which the antenna repair below adds again where
# they are needed. In run routed-eleventh four diodes abutted the buffer input that they guard, the
# router joined that group to the rest through the touching pin shapes alone, and routing the net
# again with the same diodes gave the same split.
proc start_edits {{reroute {}}} {
  set ::reroute_nets $reroute
  set ::pins_before [net_pins]
  set ::masters_before [inst_masters]
  foreach name $reroute {
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
        odb::dbInst_destroy $inst
      }
    }
  }
  remove_fillers
  global_route -start_incremental
}

# legalize the new and resized cells, route the nets that changed, and fill again
proc finish_edits {label} {
  # move only the new and resized cells
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters_before $name] \
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # take the wires off every net whose pins changed or moved, and off the nets named at the start
  set rerouted 0
  dict for {name places} [net_pins] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $places
        || $name in $::reroute_nets} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "$label: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::reports/${label}_congestion.rpt
  detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::reports/${label}_drc.rpt -verbose 1

  # rerouted long nets can break the antenna rules again
  set round 0
  while {[check_antennas -report_file $::reports/${label}_antennas.txt] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    incr round
    puts "$label: antenna repair, round $round"
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10
    detailed_route \
      -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::reports/${label}_drc.rpt -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
