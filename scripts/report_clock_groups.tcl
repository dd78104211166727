# Core clock arrivals by clock gate, with the setup slack into each gated group
#
# For each clock gate of clk_core, the mean, earliest and latest arrival at its registers' clock
# pins, the arrival at the gate's own clock pin and the worst setup slack into its registers; and the
# same arrivals for the registers under no gate. Read at the slow corner. Settings: CLOCK_ODB (a
# routed database), CLOCK_PARASITICS (its slow-corner SPEF).

fconfigure stdout -buffering line
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CLOCK_ODB build/flow/final/ilion_sed.odb]
set parasitics [setting CLOCK_PARASITICS build/flow/final/ilion_sed_slow.spef]
set_thread_count $::env(NUM_CORES)

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]
if {![file exists $parasitics]} {
  error "clock groups: no SPEF file $parasitics"
}
# parasitics before the constraints, which pick their reference register from the arrivals
read_spef $parasitics
set ::clock_tree_built 1
read_sdc flow/sdc/ilion_sed_func.sdc
set_propagated_clock [all_clocks]
puts "clock groups: $database with $parasitics, slow corner"

# the registers below a clock gate, through its buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$iterm getInst]
      }
    }
  }
  return $registers
}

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
  set registers [lmap register [gated_registers $inst] {expr {[is_core $register] ? $register : [continue]}}]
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
