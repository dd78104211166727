# Slack by corner and port group

# worst setup and hold slack at each corner, in all and through each port group
proc write_slack_summary {path} {
  file mkdir [file dirname $path]
  set summary [open $path w]
  set groups {smp_* evt_* s_axil_* scan_* rst_*}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $summary [format "%s %s all %.4f tns %.4f" $corner $side \
        [expr {1e9 * [sta::worst_slack_scene $scene $side]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
      foreach group $groups {
        foreach direction {input output} {
          set ports [get_ports -quiet -filter "direction == $direction" $group]
          if {![llength $ports]} {
            continue
          }
          set option [expr {$direction eq "input" ? "-from" : "-to"}]
          set paths [find_timing_paths $option $ports -path_delay $side -scenes $corner]
          set slack [expr {[llength $paths] ? [format %.4f [expr {1e9 * [[lindex $paths 0] slack]}]] : "none"}]
          puts $summary "$corner $side $direction $group $slack"
        }
      }
    }
  }
  close $summary
  puts "slack: wrote $path"
}
