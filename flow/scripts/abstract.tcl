# Abstract LEF with the L-shaped outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# find the keep-out, the hard blockage that routing obstructions repeat at the die's origin
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "abstract: no placement blockage at the die's south-west corner"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
puts [format "abstract: keep-out %.2f x %.2f um, obstructed on %s" \
  [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}] [join $blocked_layers ", "]]

# layers the block uses: signal routing and the supply wires
set tech [ord::get_db_tech]
set used {}
set routing 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set routing 1
  }
  if {$routing} {
    lappend used [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set routing 0
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $used} {
        lappend used [[$box getTechLayer] getName]
      }
    }
  }
}
puts "abstract: obstructions on [join $used {, }]"

# outline less the keep-out, as two rectangles
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set outline [list \
  [list [microns $keepout_x1] [microns [$die yMin]] [microns [$die xMax]] [microns $keepout_y1]] \
  [list [microns [$die xMin]] [microns $keepout_y1] [microns [$die xMax]] [microns [$die yMax]]]]
set obstructions "  OBS\n"
foreach layer [concat OVERLAP $used] {
  append obstructions "    LAYER $layer ;\n"
  foreach rectangle $outline {
    append obstructions "     RECT  [join $rectangle { }] ;\n"
  }
}
append obstructions "  END\n"

# The stock abstract covers the whole rectangle, keep-out included, and TopMetal2 too, because the
# keep-out's own obstruction counts as use. Its obstructions are replaced by the outline's.
write_abstract_lef -bloat_occupied_layers $views/ilion_sed_stock.lef
set text [exec cat $views/ilion_sed_stock.lef]
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
  error "abstract: the stock abstract has no obstruction section"
}
set lef [open $views/ilion_sed.lef w]
puts $lef $text
close $lef
file delete $views/ilion_sed_stock.lef
puts "abstract: wrote ilion_sed.lef"
