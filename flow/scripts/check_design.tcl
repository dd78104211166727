# Constraint, macro and supply checks on the placed design

source [file dirname [info script]]/setup.tcl
set stage_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/5_global_place.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_db $stage_db
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# read the mode's constraints, catching names that match nothing
utl::teeStringBegin
read_sdc flow/sdc/ilion_sed_$mode.sdc
set said [utl::teeStringEnd]
foreach line [split $said "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "$mode constraints: $line"
  }
}

# every endpoint constrained, no loop, every register clocked
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set said [string trim [utl::teeStringEnd]]
if {$said ne ""} {
  fail "$mode check_setup reports problems"
} else {
  puts "check: $mode constraints read, check_setup clean"
}

# macros inside the core, on the grid, unrotated and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name has orientation [$inst getOrient]"
  }
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "$name overlaps a placement blockage"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins are unconnected"
}

# the grid reaches every macro supply pin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  } else {
    puts "check: $net grid connected"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: design checks passed"
