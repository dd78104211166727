# Clock tree check

fconfigure stdout -buffering line
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final/ilion_sed.odb"}]
set lead_window {0.5 0.8}
set spread_limit 0.5
set insertion_limit 2.5
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
set_thread_count $::env(NUM_CORES)

# load this corner alone
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
puts "clock tree: $database at the $corner corner"

# apply a bad case, for the check's own test
if {[info exists ::env(CHECK_CASE)]} {
  puts "clock tree: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# extract routed wires, else estimate from global routes or placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Write the SPEF beside the logs, since the database may lie in a run that must stay untouched.
  file mkdir build/checks
  set spef build/checks/clock_tree_$corner.spef
  write_spef $spef.nominal
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} [exec cat $spef.nominal] "*C_UNIT $::env(RC_SCALE_[string toupper $corner]) PF"]
  close $file
  file delete $spef.nominal
  read_spef $spef
  puts "clock tree: parasitics extracted from the routed wires"
} else {
  source flow/scripts/wire_rc.tcl
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "clock tree: no routed clock wires, parasitics estimated from the global routes"
  } else {
    estimate_parasitics -placement
    puts "clock tree: no routed clock wires or global routes, parasitics estimated from the placement"
  }
}
set ::clock_tree_built 1
read_sdc flow/sdc/ilion_sed_func.sdc
set_propagated_clock [all_clocks]

# register arrivals of each clock
# The period, and with it both limits, binds at the slow corner. The fast corner is reported only.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set means [dict create]
foreach clock {clk_core clk_axil} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      lappend arrivals [arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - $earliest}]
  dict set means $clock $mean
  puts [format "clock tree: %-8s %5d registers, insertion delay mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" \
    $clock [llength $arrivals] $mean $earliest $latest $spread]
  if {$corner eq "slow" && $spread > $spread_limit} {
    fail [format "%s register arrivals spread %.3f ns, over %.2f ns" $clock $spread $spread_limit]
  }
  if {$corner eq "slow" && $mean > $insertion_limit} {
    fail [format "%s mean insertion delay %.3f ns, over %.2f ns" $clock $mean $insertion_limit]
  }
}
report_clock_skew -setup
report_clock_skew -hold

# worst clock pin slew
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock tree: worst register clock pin slew %.1f ps at %s" [expr {1000 * $worst_slew}] $worst_pin]

# compare the SRAM clock pins with the core register mean
# The window holds at the slow corner, where the 512x64 read takes 6.4 to 6.7 ns of the period. At the
# fast corner the lead shrinks with the buffer delays that make it, and hold buffers cover the rest.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    if {![get_property $pin is_clock]} {
      fail "$name is not on a clock"
      continue
    }
    incr sram_pins
    set lead [expr {[dict get $means clk_core] - [arrival $pin]}]
    puts [format "clock tree: %-50s arrival %.3f ns, %.3f ns ahead of the register mean" $name [arrival $pin] $lead]
    if {$corner eq "slow" && ($lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1])} {
      fail [format "%s is %.3f ns ahead of the register mean, outside %.1f to %.1f ns" $name $lead {*}$lead_window]
    }
  }
}
if {$sram_pins == 0} {
  fail "no SRAM clock pin found"
}

if {$failures > 0} {
  puts "clock tree: $failures failures at the $corner corner"
  exit 1
}
puts "clock tree: passed at the $corner corner"
