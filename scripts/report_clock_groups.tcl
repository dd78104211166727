# Core clock arrivals by clock gate, with the setup slack into each gated group
#
# For each clock gate of clk_core, the mean, earliest and latest arrival at its registers' clock
# pins, the arrival at the gate's own clock pin and the worst setup slack into its registers; and the
# same arrivals for the registers under no gate. Read at the slow corner. Settings: CLOCK_ODB (a
# routed database), CLOCK_PARASITICS (its slow-corner SPEF).

fconfigure stdout -buffering line
source flow/scripts/clock_gates.tcl
set database build/flow/final/ilion_sed.odb
set parasitics build/flow/final/ilion_sed_slow.spef
if {[info exists ::env(CLOCK_ODB)]} {
  set database $::env(CLOCK_ODB)
}
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set parasitics $::env(CLOCK_PARASITICS)
}
if {![file exists $parasitics]} {
  error "clock groups: no SPEF file $parasitics"
}
set_thread_count $::env(NUM_CORES)

# the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
# parasitics before the constraints, which pick their reference register from the arrivals
read_spef $parasitics
set ::clock_tree_built 1
read_sdc flow/sdc/ilion_sed_func.sdc
set_propagated_clock [all_clocks]
puts "clock groups: $database with $parasitics, slow corner"

proc arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc is_core {inst} {
  return [expr {"clk_core" in [lmap found [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $found}]}]
}

# the worst setup slack at the register's data and control inputs
proc slack_into {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc summary {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set gated [dict create]
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach pin [gated_registers $inst] {
    set register [$block findInst [string range $pin 0 end-4]]
    if {[is_core $register]} {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set worst ""
  foreach register $registers {
    dict set gated [$register getName] 1
    set slack [slack_into $register]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  lassign [summary [lmap register $registers {arrival $register}]] mean earliest latest
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend rows [list $mean $earliest $latest [llength $registers] $worst $gate_arrival [$inst getName]]
}

set all {}
set ungated {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![is_core $inst]} {
    continue
  }
  lappend all [arrival $inst]
  if {![dict exists $gated [$inst getName]]} {
    lappend ungated [arrival $inst]
  }
}
set gated_arrivals {}
foreach row $rows {
  lappend gated_arrivals [lindex $row 0]
}
puts [format "clock groups: all      %5d registers, mean %.3f ns, from %.3f to %.3f ns" [llength $all] {*}[summary $all]]
puts [format "clock groups: ungated  %5d registers, mean %.3f ns, from %.3f to %.3f ns" [llength $ungated] {*}[summary $ungated]]
puts [format "clock groups: gated    %5d registers under %d gates" [expr {[llength $all] - [llength $ungated]}] [llength $rows]]
puts "    mean earliest   latest  regs  setup in  gate clk  gate"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row mean earliest latest count worst gate_arrival name
  if {$worst eq ""} {
    set slack "    none"
  } else {
    set slack [format "%8.3f" $worst]
  }
  puts [format "%8.3f %8.3f %8.3f %5d  %s  %8.3f  %s" $mean $earliest $latest $count $slack $gate_arrival $name]
}
