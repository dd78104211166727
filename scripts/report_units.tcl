# Placed units of the block
#
# Labels every cell with its unit as the merge's placement regions do (flow/scripts/regions.tcl),
# with the units outside the merge named by their top-level instance, and writes the unit table
# (cells, registers, placed area, median centre and the 10 to 90% spread), the nets between units
# with their bit counts, and every cell's box and unit for the picture (scripts/unit_map.py).
# Settings: UNITS_ODB (a placed database), UNITS_OUT (a folder for the reports).

fconfigure stdout -buffering line
source flow/scripts/regions.tcl
set database build/flow/results/7_placed.odb
set out build/flow/reports/units
if {[info exists ::env(UNITS_ODB)]} {
  set database $::env(UNITS_ODB)
}
if {[info exists ::env(UNITS_OUT)]} {
  set out $::env(UNITS_OUT)
}
if {![file exists $database]} {
  error "units: no database $database"
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "units: $database"

# name the units outside the merge by their top-level instance
proc block_unit {name} {
  set unit [merge_regions::unit_of $name]
  if {$unit ne ""} {
    return $unit
  }
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  if {[string match u_* $top]} {
    return [string range $top 2 end]
  }
  return ""
}
set units [merge_regions::label $block block_unit]

# cells, registers, area and positions by unit
set boxes [open $out/cells.txt w]
set table [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  set unit [expr {[dict exists $units $name] ? [dict get $units $name] : ""}]
  if {[$master isBlock]} {
    set unit macro
  } elseif {$unit eq ""} {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set unit unassigned
  }
  puts $boxes [format "%s %.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$unit eq "macro"} {
    continue
  }
  dict update table $unit row {
    dict incr row cells
    if {[$master isSequential]} {
      dict incr row registers
    }
    dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict lappend row xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend row ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
close $boxes

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set report [open $out/units.txt w]
puts $report "units of $database"
puts $report [format "%-16s %7s %6s %10s %8s %8s %17s %17s" unit cells regs "area um2" "x med" "y med" "x 10-90%" "y 10-90%"]
foreach unit [lsort [dict keys $table]] {
  set row [dict get $table $unit]
  set xs [dict get $row xs]
  set ys [dict get $row ys]
  set registers [expr {[dict exists $row registers] ? [dict get $row registers] : 0}]
  puts $report [format "%-16s %7d %6d %10.0f %8.0f %8.0f %8.0f-%-8.0f %8.0f-%-8.0f" $unit [dict get $row cells] $registers \
    [dict get $row area] [percentile $xs 0.5] [percentile $ys 0.5] [percentile $xs 0.1] [percentile $xs 0.9] \
    [percentile $ys 0.1] [percentile $ys 0.9]]
}

# nets from one unit into another, counted once per net and pair, and the register bits among them
set links [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set from ""
  set register 0
  set to {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set unit [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : ""}]
    if {[$iterm isOutputSignal]} {
      set from $unit
      set register [[$inst getMaster] isSequential]
    } elseif {[[$iterm getMTerm] getName] in {SCD SCE}} {
      # scan chains and the scan enable join units by location alone
      continue
    } elseif {[$iterm isInputSignal] && $unit ne "" && $unit ni $to} {
      lappend to $unit
    }
  }
  if {$from eq ""} {
    continue
  }
  foreach unit $to {
    if {$unit ne $from} {
      dict update links "$from $unit" link {
        dict incr link nets
        dict incr link bits $register
      }
    }
  }
}
puts $report ""
puts $report [format "%-16s %-16s %7s %9s" from to nets "reg bits"]
foreach pair [lsort [dict keys $links]] {
  set link [dict get $links $pair]
  set bits [expr {[dict exists $link bits] ? [dict get $link bits] : 0}]
  if {[dict get $link nets] >= 8} {
    puts $report [format "%-16s %-16s %7d %9d" {*}$pair [dict get $link nets] $bits]
  }
}
close $report
puts "units: table in $out/units.txt, cell boxes in $out/cells.txt"
