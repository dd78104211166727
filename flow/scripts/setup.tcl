# Libraries for every stage

set_thread_count $::env(NUM_CORES)

# slow and fast corners
# A stage that times the built clock tree sets corner_modes before it sources this file, and gives
# each corner a mode of its own (read_constraints below). Before the tree the clocks are ideal, and
# both corners share one mode.
if {[info exists corner_modes]} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# read the constraints into the mode of each corner
# OpenSTA keeps one latency per generated clock in a mode, early from the fastest corner and late
# from the slowest. With both corners in one mode, axil_aclk launched the s_axil_ inputs at the
# fast corner's latency in the slow corner's timing, and clk_axil took the slow corner's at the fast
# one, for some 1.3 ns of false hold misses at the ports. A mode that has no clocks yet when the
# next corner's scene is defined is never timed, so each scene is defined just before its read.
proc read_constraints {sdc} {
  if {![info exists ::corner_modes]} {
    read_sdc $sdc
    return
  }
  namespace eval ::clock_arrival {}
  foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
      set_mode $corner
      define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
    }

    # A reference pin takes its arrival in the command scene, so that must be this corner's. The
    # sign-off helper keeps one record of the input delays that it gave a reference pin, and each
    # mode needs its own.
    sta::set_cmd_scene $corner
    set ::clock_arrival::referenced [dict get $::corner_references $corner]
    read_sdc -mode $corner $sdc
    dict set ::corner_references $corner $::clock_arrival::referenced
  }
  sta::set_cmd_scene slow
}
set corner_references {slow {} fast {}}

# propagate the clocks in every mode
# set_propagated_clock reaches the command mode alone. The set_scene command fails in this OpenROAD
# (set_scene_cmd is missing), so the scene is chosen through sta::set_cmd_scene.
proc propagate_clocks {} {
  foreach corner {fast slow} {
    sta::set_cmd_scene $corner
    set_propagated_clock [all_clocks]
  }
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
