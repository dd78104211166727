# IR-drop feed points

# Writes the [power] sources of the sign-off configuration: one point on each TopMetal1 supply stripe
# where a TopMetal2 strap of the chip crosses it. The chip's straps are taken as horizontal, every
# STRAP_PITCH um from the core's lower edge plus half a pitch.
fconfigure stdout -buffering line
set odb $::env(POWER_ODB)
set output $::env(POWER_TOML)
set pitch [expr {[info exists ::env(STRAP_PITCH)] ? $::env(STRAP_PITCH) : 100.8}]
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set toml [open $output w]
puts $toml "# IR-drop feed points, written by scripts/power_sources.tcl from [file tail $odb]"
puts $toml "# The chip's TopMetal2 straps are taken as horizontal every $pitch um. Do not edit by hand."
puts $toml "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$box yMin]) / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {$y > $bottom} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: no TopMetal1 stripe on $name"
  }
  puts "power_sources: $name fed at [llength $points] points"
  puts $toml "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $toml
