# Pin map by edge

fconfigure stdout -buffering line
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# group the pins of each bus by edge and layer
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
      } else {
        error "pin_map: $name is on no edge"
      }
      set key [list $base $edge [[$box getTechLayer] getName]]
      dict lappend groups $key $position
    }
  }
}

# one row for each group, by edge and first position
set rows {}
dict for {key positions} $groups {
  set positions [lsort -integer $positions]
  lappend rows [list {*}$key [llength $positions] [lindex $positions 0] [lindex $positions end]]
}
set rows [lsort -command {apply {{a b} {
  set edges {north 0 east 1 south 2 west 3}
  set by_edge [expr {[dict get $edges [lindex $a 1]] - [dict get $edges [lindex $b 1]]}]
  expr {$by_edge != 0 ? $by_edge : [lindex $a 4] - [lindex $b 4]}
}}} $rows]
set table [open $::env(PIN_MAP_RST) w]
puts $table ".. list-table:: Signal pins, from the final database by scripts/pin_map.tcl\n   :header-rows: 1\n"
puts $table "   * - Ports\n     - Edge\n     - Layer\n     - Pins\n     - From (um)\n     - To (um)"
foreach row $rows {
  lassign $row base edge layer count first last
  set label [expr {$count > 1 ? "``$base\[[expr {$count - 1}]:0\]``" : "``$base``"}]
  puts $table [format "   * - %s\n     - %s\n     - %s\n     - %d\n     - %.2f\n     - %.2f" $label $edge $layer $count \
    [expr {double($first) / $dbu}] [expr {double($last) / $dbu}]]
}
close $table
puts "pin_map: [llength $rows] groups written to $::env(PIN_MAP_RST)"

# cells on the port nets, for the antenna notes
set masters {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict incr masters "[string tolower [$bterm getIoType]] [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
}
dict for {key count} $masters {
  puts "pin_map: port nets reach $key $count times"
}
