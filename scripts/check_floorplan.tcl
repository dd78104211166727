# Floorplan and scan rules

set results $::env(RESULTS_DIR)
set design_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/7_placed.odb"}]
set settings_files flow/settings.mk
set damage ""
if {[info exists ::env(CHECK_CASE)]} {
  switch -glob $::env(CHECK_CASE) {
    *.mk {lappend settings_files $::env(CHECK_CASE)}
    *.tcl {set damage $::env(CHECK_CASE)}
  }
}
puts "check_floorplan: $design_db with settings from [join $settings_files {, }]"
read_db $design_db
if {$damage ne ""} {
  puts "check_floorplan: applying $damage"
  source $damage
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "PASS: $message"
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# read the flow's settings, a case's own after them
set settings [dict create]
foreach settings_file $settings_files {
  set handle [open $settings_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}

# signal layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$min_layer eq "Metal1" && $max_layer eq "Metal5"} {
  pass "signal routing on $min_layer to $max_layer"
} else {
  fail "signal routing on $min_layer to $max_layer, the plan allows Metal1 to Metal5"
}

# outline and keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]
set fraction [dict get $settings KEEPOUT_FRACTION]
set keepout {0 0 0 0}
set keepout_found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && ![$blockage isSoft]} {
    set keepout [corners $box]
    set keepout_found 1
  }
}
set site [[lindex [$block getRows] 0] getSite]
set want_x [expr {round($die_width * $fraction)}]
set want_y [expr {round($die_height * $fraction)}]
if {!$keepout_found} {
  fail "no hard placement blockage in the south-west corner"
} elseif {abs([lindex $keepout 2] - $want_x) > [$site getWidth] || abs([lindex $keepout 3] - $want_y) > [$site getHeight]} {
  fail [format "keep-out is %.1f x %.1f um, a third of the die is %.1f x %.1f um" \
    [microns [lindex $keepout 2]] [microns [lindex $keepout 3]] [microns $want_x] [microns $want_y]]
} else {
  pass [format "keep-out %.1f x %.1f um in the south-west corner" [microns [lindex $keepout 2]] [microns [lindex $keepout 3]]]
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign $keepout x0 y0 x1 y1
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch -exact $covered [$layer getName]] < 0} {
    lappend missing [$layer getName]
  }
}
if {[llength $missing] > 0} {
  fail "keep-out has no routing obstruction on [join $missing {, }]"
} else {
  pass "keep-out obstructs every routing layer"
}
set intruders 0
# Before legalization a cell counts only once its centre lies 20 um inside, since global placement
# leaves cells over the edge for the legalizer to move out. After it, any overlap counts.
set legalized [expr {![info exists ::env(CHECK_UNLEGALIZED)]}]
set margin [expr {$legalized ? 0 : round(20 * $dbu)}]
lassign $keepout x0 y0 x1 y1
set inner [list $x0 $y0 [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock] || $legalized} {
    set hit [overlaps [corners $box] $keepout]
  } else {
    set hit [overlaps [list $centre_x $centre_y [expr {$centre_x + 1}] [expr {$centre_y + 1}]] $inner]
  }
  if {$hit} {
    incr intruders
    if {$intruders <= 5} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $keepout]} {
    incr intruders
    fail "row [$row getName] reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [corners $wire] $keepout]} {
        incr intruders
        if {$intruders <= 5} {
          fail "supply wire of [$net getName] on [[$wire getTechLayer] getName] lies in the keep-out"
        }
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-out holds no cell, macro, row or supply wire"
}

# utilization: cells and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $keepout x0 y0 x1 y1
set shared_width [expr {max(0, min($x1, [$core xMax]) - max($x0, [$core xMin]))}]
set shared_height [expr {max(0, min($y1, [$core yMax]) - max($y0, [$core yMin]))}]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns $shared_width] * [microns $shared_height]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set target [dict get $settings UTILIZATION_TARGET]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), target %s%%" \
  $utilization $cell_area $macro_area $free_area $target]
if {abs($utilization - $target) <= 3.0} {
  pass $message
} else {
  fail "$message, more than 3 points off"
}

# pins by edge
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set sides {smp_* west evt_* east s_axil_* north clk_core north axil_aclk north rst_* south scan_* south}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set edge [edge_of $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$want eq ""} {
    fail "port $name has no edge in the plan"
    incr wrong
  } elseif {$edge ne $want} {
    fail "port $name is on the $edge edge, the plan puts it $want"
    incr wrong
  } elseif {[overlaps [corners $box] $keepout]} {
    fail "port $name lies on the keep-out's edge"
    incr wrong
  } elseif {$want eq "west" && [$box yMin] < [$die yMin] + $die_height / 3} {
    fail "port $name is below the upper two thirds of the west edge"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "[llength [$block getBTerms]] ports on their planned edges"
}

# macros: east column of facing pairs, FIFO pair at the south-east, table on the south edge
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] yMin] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
proc check_pairs {macros channel label} {
  set bad 0
  foreach {lower upper} $macros {
    set low_box [$lower getBBox]
    set up_box [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "$label pair [$lower getName] [$lower getOrient], [$upper getName] [$upper getOrient], the plan has MX below and R0 above"
      incr bad
    }
    if {[$up_box yMin] - [$low_box yMax] < [expr {round($channel * $::dbu)}]} {
      fail [format "$label channel is %.1f um, the plan has %s um" [microns [expr {[$up_box yMin] - [$low_box yMax]}]] $channel]
      incr bad
    }
    foreach inst [list $lower $upper] {
      if {abs([[$inst getBBox] xMax] - [[$::block getCoreArea] xMax]) > [expr {round(1.0 * $::dbu)}]} {
        fail "[$inst getName] is not against the east edge of the core"
        incr bad
      }
    }
  }
  return $bad
}
set tracks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set fifos [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set bad 0
if {[llength $tracks] != 4 || [llength $fifos] != 2 || [llength $tables] != 1} {
  fail "found [llength $tracks] track, [llength $fifos] FIFO and [llength $tables] table SRAMs"
  incr bad
} else {
  incr bad [check_pairs $tracks [dict get $settings TRACK_CHANNEL] track]
  incr bad [check_pairs $fifos [dict get $settings FIFO_CHANNEL] FIFO]
  if {[[[lindex $fifos 1] getBBox] yMax] > [[[lindex $tracks 0] getBBox] yMin]} {
    fail "the FIFO pair is not below the track pairs"
    incr bad
  }
  if {[[[lindex $fifos 0] getBBox] yMin] != [$core yMin]} {
    fail "the FIFO pair does not sit on the south edge of the core"
    incr bad
  }
  set table [lindex $tables 0]
  set table_box [$table getBBox]
  set keepout_x [lindex $keepout 2]
  if {[$table getOrient] ne "MX" || [$table_box yMin] != [$core yMin] || [$table_box xMin] < $keepout_x
      || [$table_box xMin] > $keepout_x + round(2 * [dict get $settings MACRO_HALO] * $dbu)} {
    fail "size table [$table getName] is [$table getOrient] at [microns [$table_box xMin]] [microns [$table_box yMin]], the plan has MX on the south edge beside the keep-out"
    incr bad
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] is rotated ([$inst getOrient])"
    incr bad
  }
}
if {$bad == 0} {
  pass "seven macros in their planned places and orientations"
}

# follow a net through repair buffers to its loads
proc loads_of {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_of [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc bterms_of {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[bterms_of [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# scan chains from each scan input to its scan output
set chain_count [dict get $settings SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set seen [dict create]
set bad 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    incr bad
    continue
  }
  set net [$term getNet]
  set length 0
  set last ""
  while 1 {
    set next ""
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {[lsearch -exact [bterms_of $net] "scan_out\[$chain\]"] < 0} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    incr bad
  }
  if {$last ne "" && [regexp {(assert_stages\\?\[[01]\\?\]|release_stages\\?\[0\\?\])} [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
    incr bad
  }
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
if {$bad == 0 && [llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$total != $scan_flops} {
    fail "chains hold $total of $scan_flops scan flops"
  } elseif {$spread > 1} {
    fail "chain lengths [join $lengths {, }] differ by $spread"
  } else {
    pass "$chain_count chains of [join $lengths {, }] flops, every scan flop stitched"
  }
}

# scan enable on every scan flop
set loose 0
set enabled [dict create]
foreach iterm [loads_of [[$block findBTerm scan_en] getNet]] {
  dict set enabled [$iterm getInst] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $enabled $inst]} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops are not enabled by scan_en"
} else {
  pass "scan_en reaches every scan flop"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules hold"
