# Corner timing against each corner alone

fconfigure stdout -buffering line
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/9_global_route.odb"}]
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "flow"}]
set figures build/checks/corner_timing_$session.txt
set tolerance 0.001
set_thread_count $::env(NUM_CORES)
file mkdir build/checks

# load the libraries as a stage after the clock tree does, or one corner alone
if {$session eq "flow"} {
  set corner_modes 1
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "corner timing: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
  source flow/scripts/setup.tcl
  read_db $database

  # read the constraints twice, before and after the tree, as the clock tree stage does
  read_constraints flow/sdc/ilion_sed_func.sdc
  set ::clock_tree_built 1
  read_constraints flow/sdc/ilion_sed_func.sdc
  propagate_clocks
  set corners {slow fast}
} else {
  define_corners $session
  foreach lib $::env([string toupper $session]_LIB_FILES) {
    read_liberty -corner $session $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc flow/sdc/ilion_sed_func.sdc
  set_propagated_clock [all_clocks]
  set corners [list $session]
}
puts "corner timing: $database in the $session session"

# estimate the wires the same way in every session
source flow/scripts/wire_rc.tcl
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "corner timing: parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "corner timing: parasitics estimated from the placement"
}

# the worst path between two sets of objects at one corner
proc worst_path {corner side args} {
  return [lindex [find_timing_paths {*}$args -path_delay $side -scenes $corner] 0]
}

# the clock latencies printed on a path, launch first
proc path_latencies {corner side args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay $side -scenes $corner -format full -digits 4
  set text [sta::redirect_string_end]
  return [lmap {line delay} [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text] {set delay}]
}

# take each figure at each corner
set results [open $figures w]
foreach corner $corners {
  # The clock objects belong to the mode of the corner.
  if {$session eq "flow"} {
    sta::set_cmd_scene $corner
  }
  set data [get_ports s_axil_wdata[29]]
  set read_data [get_ports s_axil_rdata[*]]
  set inputs [get_ports -filter "direction == input" s_axil_*]
  set outputs [get_ports -filter "direction == output" s_axil_*]
  set core [get_clocks clk_core]
  set register [get_clocks clk_axil]
  set lines {}
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    lappend lines [format "%s_worst %.4f" $side [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
    lappend lines [format "%s_total %.4f" $side [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  lappend lines "axil_aclk_launch_latency [lindex [path_latencies $corner min -from $data] 0]"
  lappend lines "axil_aclk_capture_latency [lindex [path_latencies $corner min -to $read_data] 1]"
  foreach {name side objects} [list \
      s_axil_wdata_29_hold min [list -from $data] \
      s_axil_rdata_hold min [list -to $read_data] \
      s_axil_inputs_hold min [list -from $inputs] \
      s_axil_outputs_hold min [list -to $outputs] \
      s_axil_inputs_setup max [list -from $inputs] \
      s_axil_outputs_setup max [list -to $outputs] \
      core_to_register_hold min [list -from $core -to $register] \
      core_to_register_setup max [list -from $core -to $register] \
      register_to_core_hold min [list -from $register -to $core] \
      register_to_core_setup max [list -from $register -to $core] \
      sample_inputs_hold min [list -from [get_ports smp_*]] \
      sample_inputs_setup max [list -from [get_ports smp_*]] \
      event_outputs_hold min [list -to [get_ports -filter "direction == output" evt_*]] \
      event_outputs_setup max [list -to [get_ports -filter "direction == output" evt_*]]] {
    set path [worst_path $corner $side {*}$objects]
    lappend lines [format "%s %.4f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach line $lines {
    puts $results "$corner $line"
    puts "corner timing: $corner $line"
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "corner timing: port budget reference $key"
}
close $results
if {$session ne "flow"} {
  exit
}

# time each corner alone, as sign-off does
foreach corner {slow fast} {
  puts "corner timing: starting the $corner session"
  exec env CHECK_SESSION=$corner CHECK_ODB=$database openroad -no_init -threads $::env(NUM_CORES) -exit \
    scripts/check_corner_timing.tcl > build/checks/corner_timing_$corner.log 2>@ stderr
}

# compare every figure
set alone {}
foreach corner {slow fast} {
  foreach line [split [string trim [exec cat build/checks/corner_timing_$corner.txt]] "\n"] {
    dict set alone [lrange $line 0 1] [lindex $line 2]
  }
}
set failures 0
foreach line [split [string trim [exec cat $figures]] "\n"] {
  lassign $line corner name value
  set reference [dict get $alone [list $corner $name]]
  set difference [expr {$value - $reference}]
  set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "disagrees"}]
  puts [format "corner timing: %-4s %-26s flow %8.4f  alone %8.4f  %s" $corner $name $value $reference $verdict]
  if {$verdict eq "disagrees"} {
    puts [format "FAIL: %s %s reads %.4f ns in the flow's session and %.4f ns with the corner alone" \
      $name $corner $value $reference]
    incr failures
  }
}
if {$failures > 0} {
  puts "corner timing: $failures figures differ"
  exit 1
}
puts "corner timing: the flow's session reads every figure as the corners alone do"
