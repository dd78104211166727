# Placement regions of the ring merge, for global placement only
#
# Sourced by global_place.tcl with the grid database loaded. Each cell of the merge is given a unit
# by query: a register, clock gate or macro by its instance name, a logic cell by the unit that most
# of its loads have, taken in reverse topological order from the registers, so that a cell goes
# with the registers whose next state it computes. The units go into three regions: the core
# (both window banks, the match and the registered reduction, the close path and the ring port
# registers) across both track channel mouths, and a region each for the seam pools and the
# new-record queue between the core and compaction. Each region is sized for its cells' padded
# area at the placement density, with room. proc drop_merge_regions removes them, and
# global_place.tcl calls it right after global placement.

namespace eval merge_regions {
  variable units {}
}

# a unit's figure, zero where the unit has no cells
proc merge_regions::value_of {values unit} {
  if {[dict exists $values $unit]} {
    return [dict get $values $unit]
  }
  return 0.0
}

# the unit of a register, clock gate or macro, or "" outside the merge
proc merge_regions::unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![string match u_ring_merge.* $name]} {
    return ""
  }
  set rest [string range $name [string length u_ring_merge.] end]
  # patterns in braces keep the escaped brackets that string match needs
  foreach {pattern unit} {
    {g_bank*.u_bank.u_close_stage.*} close
    {g_bank\[0\].*} bank0
    {g_bank\[1\].*} bank1
    {g_seam\[0\].*} seam0
    {g_seam\[1\].*} seam1
    {u_queue.*} queue
    {g_ring*} ports
    {sram_*} ports
    {u_ring_a_*} ports
    {u_ring_b_*} ports
    {u_seam_stage*} close
    {stage_*} close
    {close_*} close
  } {
    if {[string match $pattern $rest]} {
      return $unit
    }
  }
  return match
}

# Give every cell of the merge a unit, by the proc that names a register's unit. Returns a dict of
# instance to unit.
proc merge_regions::label {block {unit_proc merge_regions::unit_of}} {
  set unit_of_inst [dict create]
  set loads [dict create]
  set waiting [dict create]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isSequential]} {
      dict set unit_of_inst $name [$unit_proc $name]
      continue
    }
    if {[string match sg13g2_tie* [$master getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set own {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend own [[$load getInst] getName]
        }
      }
    }
    dict set loads $name $own
    lappend logic $name
  }

  # drivers of each logic cell's inputs among the logic cells, and the count of loads still open
  set drivers [dict create]
  set open [dict create]
  foreach name $logic {
    set count 0
    foreach load [dict get $loads $name] {
      if {![dict exists $unit_of_inst $load]} {
        if {[dict exists $loads $load]} {
          incr count
          dict lappend drivers $load $name
        }
      }
    }
    dict set open $name $count
  }
  set ready {}
  foreach name $logic {
    if {[dict get $open $name] == 0} {
      lappend ready $name
    }
  }
  set labelled 0
  while {[llength $ready] > 0} {
    set next {}
    foreach name $ready {
      set votes [dict create]
      foreach load [dict get $loads $name] {
        if {[dict exists $unit_of_inst $load]} {
          set unit [dict get $unit_of_inst $load]
          dict incr votes $unit
        }
      }
      set best ""
      set most 0
      dict for {unit count} $votes {
        if {$count > $most || ($count == $most && [string compare $unit $best] < 0)} {
          set best $unit
          set most $count
        }
      }
      # a cell whose loads are mostly outside the merge stays outside it
      dict set unit_of_inst $name $best
      incr labelled
      if {[dict exists $drivers $name]} {
        foreach driver [dict get $drivers $name] {
          dict incr open $driver -1
          if {[dict get $open $driver] == 0} {
            lappend next $driver
          }
        }
      }
    }
    set ready $next
  }
  if {$labelled != [llength $logic]} {
    error "merge_regions: [expr {[llength $logic] - $labelled}] logic cells lie on a loop and have no unit"
  }
  return $unit_of_inst
}

# Create the regions. REGION_* settings give the shape; the sizes come from the cells.
proc merge_regions::create {block} {
  variable units
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set unit_of_inst [label $block]
  set units $unit_of_inst

  # padded area of each unit, in um2, at the placer's padding of one site each side
  set site [[lindex [$block getRows] 0] getSite]
  set pad [expr {2 * [$site getWidth]}]
  set area [dict create]
  set count [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unit_of_inst $name]} {
      continue
    }
    set unit [dict get $unit_of_inst $name]
    set master [$inst getMaster]
    if {$unit eq "" || [$master isBlock]} {
      set unit outside
    }
    dict incr count $unit
    set padded [expr {double([$master getWidth] + $pad) * [$master getHeight] / $dbu / $dbu}]
    dict set area $unit [expr {[value_of $area $unit] + $padded}]
  }
  foreach unit [lsort [dict keys $area]] {
    puts [format "merge_regions: %-8s %7d cells, padded area %9.0f um2" $unit [dict get $count $unit] [dict get $area $unit]]
  }

  # the two track channel mouths and the column's west edge, from the ring macros
  set mouths {}
  set column_x ""
  foreach pair {{u_ring_merge.u_ring_a_even.u_macro u_ring_merge.u_ring_a_odd.u_macro} {u_ring_merge.u_ring_b_even.u_macro u_ring_merge.u_ring_b_odd.u_macro}} {
    lassign $pair lower upper
    set lower_box [[$block findInst $lower] getBBox]
    set upper_box [[$block findInst $upper] getBBox]
    lappend mouths [expr {([$lower_box yMax] + [$upper_box yMin]) / 2.0 / $dbu}]
    set column_x [expr {[$lower_box xMin] / double($dbu)}]
  }
  lassign [lsort -real $mouths] mouth_a mouth_b
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set halo $::env(MACRO_HALO)
  set fill [expr {$::env(PLACE_DENSITY) * $::env(REGION_FILL)}]

  # The placer takes the area of every placement blockage left in the core as fixed area inside
  # each region, wherever the blockage lies, so each region is made larger by that much.
  set phantom 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set phantom [expr {$phantom + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }

  # core region: east edge a halo short of the column, centred on the two mouths, REGION_CORE_HEIGHT
  # tall where the core and REGION_SOUTH_LIMIT allow, and as wide as its cells need
  set core_area 0.0
  foreach unit {bank0 bank1 match close ports} {
    set core_area [expr {$core_area + [value_of $area $unit]}]
  }
  set x1 [expr {$column_x - $halo}]
  set middle [expr {($mouth_a + $mouth_b) / 2.0}]
  set height [expr {max($::env(REGION_CORE_HEIGHT), $mouth_b - $mouth_a + 2 * $::env(REGION_MOUTH_MARGIN))}]
  set y0 [expr {max($core_y0 + $::env(REGION_SOUTH_LIMIT), $middle - $height / 2.0)}]
  set y1 [expr {min($core_y1, $y0 + $height)}]
  set y0 [expr {max($core_y0 + $::env(REGION_SOUTH_LIMIT), $y1 - $height)}]
  set width [expr {($core_area / $fill + $phantom) / ($y1 - $y0)}]
  set x0 [expr {$x1 - $width}]
  set boxes [dict create core [list $x0 $y0 $x1 $y1]]

  # seam pools and queue: one column west of the core, the queue on the north side
  set side_x1 $x0
  set seam_area [expr {[value_of $area seam0] + [value_of $area seam1]}]
  set queue_area [value_of $area queue]
  set seam_need [expr {$seam_area / $fill + $phantom}]
  set queue_need [expr {$queue_area / $fill + $phantom}]
  set side_width [expr {($seam_need + $queue_need) / ($y1 - $y0)}]
  set side_x0 [expr {$side_x1 - $side_width}]
  set split [expr {$y0 + ($y1 - $y0) * $seam_need / ($seam_need + $queue_need)}]
  dict set boxes seam [list $side_x0 $y0 $side_x1 $split]
  dict set boxes queue [list $side_x0 $split $side_x1 $y1]
  if {$side_x0 < $core_x0} {
    error "merge_regions: the regions need [format %.0f [expr {$core_x0 - $side_x0}]] um more width than the core has"
  }
  puts [format "merge_regions: mouths at y %.1f and %.1f um, %.0f um2 of blockage counted in each region" $mouth_a $mouth_b $phantom]

  set members {core {bank0 bank1 match close ports} seam {seam0 seam1} queue {queue}}
  foreach region_name {core seam queue} {
    lassign [dict get $boxes $region_name] bx0 by0 bx1 by1
    set region [odb::dbRegion_create $block merge_$region_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
    set group [odb::dbGroup_create $region merge_$region_name]
    set added 0
    set cells_area 0.0
    foreach unit [dict get $members $region_name] {
      set cells_area [expr {$cells_area + [value_of $area $unit]}]
    }
    dict for {name unit} $unit_of_inst {
      if {$unit in [dict get $members $region_name]} {
        set inst [$block findInst $name]
        # the SRAM read registers stay fixed against their pins
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "NONE"} {
          continue
        }
        $group addInst $inst
        incr added
      }
    }
    puts [format "merge_regions: region %-5s %8.1f %8.1f %8.1f %8.1f um, %6d cells, padded fill %.2f" \
      $region_name $bx0 $by0 $bx1 $by1 $added [expr {$cells_area / (($bx1 - $bx0) * ($by1 - $by0) - $phantom)}]]
  }
}

# Take out, for global placement, the placement blockages that rows can stand in for, since the
# placer counts every blockage as fixed area inside each region. The keep-out has no rows, so its
# blockage goes; rows under the hard blockages between the pairs and under the two track channels'
# density limits are cut at the blockage's west edge. The FIFO channel's density limit stays, as
# the event path's port registers need it. restore_blockages puts back every row and blockage.
proc merge_regions::hide_blockages {block} {
  variable hidden
  variable cut_rows
  variable made_rows
  set hidden {}
  set cut_rows {}
  set made_rows {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ring_a_y [[[$block findInst u_ring_merge.u_ring_a_even.u_macro] getBBox] yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && [$box yMax] <= $ring_a_y} {
      continue
    }
    lappend hidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      set site [$row getSite]
      set spacing [$row getSpacing]
      lappend cut_rows [list [$row getName] $site [lindex [$row getOrigin] 0] [lindex [$row getOrigin] 1] [$row getOrient] [$row getSiteCount] $spacing]
      set name [$row getName]
      set x [lindex [$row getOrigin] 0]
      set y [lindex [$row getOrigin] 1]
      set orient [$row getOrient]
      set end [$row_box xMax]
      odb::dbRow_destroy $row
      set west [expr {([$box xMin] - $x) / $spacing}]
      if {$west > 0} {
        lappend made_rows [odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $spacing]
      }
      set east_x [expr {$x + int(ceil(double([$box xMax] - $x) / $spacing)) * $spacing}]
      set east [expr {($end - $east_x) / $spacing}]
      if {$east > 0} {
        lappend made_rows [odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $spacing]
      }
    }
    odb::dbBlockage_destroy $blockage
  }
  puts "merge_regions: [llength $hidden] placement blockages taken out for global placement, [llength $cut_rows] rows cut"
}

proc merge_regions::restore_blockages {block} {
  variable hidden
  variable cut_rows
  variable made_rows
  foreach row $made_rows {
    odb::dbRow_destroy $row
  }
  foreach row $cut_rows {
    lassign $row name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
  foreach blockage $hidden {
    lassign $blockage x0 y0 x1 y1 density soft
    set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$density > 0} {
      $restored setMaxDensity $density
    }
    if {$soft} {
      $restored setSoft
    }
  }
  puts "merge_regions: [llength $hidden] placement blockages and [llength $cut_rows] rows restored"
}

# Remove every region and group, and show that none is left for repair and legalization.
proc merge_regions::drop {block} {
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
      incr left
    }
  }
  set regions [llength [$block getRegions]]
  set groups [llength [$block getGroups]]
  puts "merge_regions: after global placement $regions regions, $groups groups, $left cells in a region or group"
  if {$regions + $groups + $left > 0} {
    error "merge_regions: a region is left for repair and legalization"
  }
}
