# Hand-off constraints against the originals

fconfigure stdout -buffering line
set mode $::env(CHECK_MODE)
set views $::env(VIEWS_DIR)
set_thread_count $::env(NUM_CORES)
source flow/scripts/slack_summary.tcl

# both corners, as the constraints were resolved
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_DIR)/ilion_sed.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views/ilion_sed_$corner.spef
}

# apply the edits of a bad case, one 'from|to' a line
set constraints $views/ilion_sed_$mode.sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  set text [exec cat $constraints]
  foreach line [split [exec cat $::env(CHECK_CASE)] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line |] search replacement
    if {[string first $search $text] < 0} {
      error "check_handoff_sdc: the case edit '$search' matches nothing"
    }
    set text [string map [list $search $replacement] $text]
    puts "check_handoff_sdc: case edit $line"
  }
  set constraints $views/check/${mode}_case.sdc
  set edited [open $constraints w]
  puts $edited $text
  close $edited
}

# read the hand-off constraints without the sign-off helper
if {[info commands at_mean_arrival] ne ""} {
  error "FAIL: the sign-off helper is loaded before the hand-off constraints"
}
puts "check_handoff_sdc: reading $constraints"
read_sdc $constraints
set_propagated_clock [all_clocks]
check_setup -verbose
puts "check_handoff_sdc: constraints read"
write_slack_summary $views/check/${mode}_handoff.txt

# compare every slack with the original constraints
set original {}
foreach line [split [string trim [exec cat $views/check/${mode}_original.txt]] "\n"] {
  dict set original [lrange $line 0 end-1] [lindex $line end]
}
set failed 0
set compared 0
foreach line [split [string trim [exec cat $views/check/${mode}_handoff.txt]] "\n"] {
  set key [lrange $line 0 end-1]
  set value [lindex $line end]
  if {![dict exists $original $key]} {
    puts "FAIL: $key has no original slack"
    incr failed
  } elseif {$value ne [dict get $original $key]} {
    puts "FAIL: $key reads $value against [dict get $original $key] with the original constraints"
    incr failed
  }
  incr compared
}
puts "check_handoff_sdc: $mode, $compared slacks compared, $failed differ"
if {$failed || !$compared} {
  exit 1
}
