# Hand-off constraints

fconfigure stdout -buffering line
set mode $::env(HANDOFF_MODE)
set views $::env(VIEWS_DIR)
set_thread_count $::env(NUM_CORES)
source flow/scripts/slack_summary.tcl

# both corners, so that one reference register serves each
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

# original constraints and their slack
set ::clock_tree_built 1
set original flow/sdc/ilion_sed_$mode.sdc
read_sdc $original
set_propagated_clock [all_clocks]
write_slack_summary $views/check/${mode}_original.txt

# resolve the reference register of the port budgets
lassign [at_mean_arrival clk_core] -> clock -> pin
set name [get_full_name $pin]
set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
set means {}
foreach corner {slow fast} {
  lappend means [format "%s %.3f ns (mean %.3f)" $corner [expr {[dict get $arrivals $corner] * 1e9}] \
    [mean_clock_arrival $clock $corner]]
}
puts "handoff: $mode reference $name, [join $means {, }]"

# The flat netlist's names hold brackets, which some readers take as a pattern.
set pattern ""
foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
  set found [get_pins -quiet $candidate]
  if {$pattern eq "" && [llength $found] == 1 && [get_full_name $found] eq $name} {
    set pattern $candidate
  }
}
if {$pattern eq ""} {
  error "handoff: no pattern finds $name"
}

# replace the helper with the literal reference
set text [exec cat $original]
set reference "# Port budgets count from the register nearest the mean clock arrival at both corners,\n"
append reference "# [join $means {, }].\n"
append reference "set core_reference \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
set edits [list "source /opt/signoff/sdc.tcl\n\n" "" "set core_reference \[at_mean_arrival clk_core\]" $reference]
foreach {search replacement} $edits {
  if {[string first $search $text] < 0} {
    error "handoff: $original no longer contains '$search'"
  }
  set text [string map [list $search $replacement] $text]
}
if {[regsub {^# ILION-SED ([^\n]*)} $text {# ILION-SED \1, hand-off} text] != 1} {
  error "handoff: $original has no title line"
}
if {[string match "*at_mean_arrival*" $text] || [string match "*mean_clock_arrival*" $text] || [string match "*/opt/signoff*" $text]} {
  error "handoff: $original calls the helper more than once"
}
set constraints [open $views/ilion_sed_$mode.sdc w]
puts $constraints $text
close $constraints
puts "handoff: wrote ilion_sed_$mode.sdc"
