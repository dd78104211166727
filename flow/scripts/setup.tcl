# Libraries for every stage

set_thread_count $::env(NUM_CORES)

# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# cells and area under each top-level instance
proc report_units {path} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells [dict create]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set names [split [$inst getName] /.]
    set unit [expr {[llength $names] > 1 ? [lindex $names 0] : "top"}]
    if {![dict exists $cells $unit]} {
      dict set cells $unit 0
      dict set area $unit 0.0
    }
    dict incr cells $unit
    dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set table [open $path w]
  puts $table [format "%-18s %8s %12s" unit cells "area um2"]
  foreach unit [lsort [dict keys $cells]] {
    puts $table [format "%-18s %8d %12.0f" $unit [dict get $cells $unit] [dict get $area $unit]]
  }
  puts $table [format "%-18s %8d %12.0f" total [tcl::mathop::+ {*}[dict values $cells]] [tcl::mathop::+ {*}[dict values $area]]]
  close $table
}

# take out chains of repair buffers
# repair_timing strung up to 33 sg13g2_buf_1 in a row, each driving only the next, on paths that
# then missed by 2 ns after routing (run routed-third, apply_bank into the window entries). The
# chain's driver is left on the whole wire, for repair_design to buffer by its length.
proc remove_buffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend chain [$inst getName]
    }
  }
  puts "repair: [llength $chain] chained repair buffers removed"
  # An empty list would remove every buffer, the clock tree's too.
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  return [llength $chain]
}
