# Timing model against the routed block

fconfigure stdout -buffering line
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set views $::env(VIEWS_DIR)
set check $views/check
file mkdir $check
set_thread_count $::env(NUM_CORES)
source flow/scripts/slack_summary.tcl
define_corners $corner

# the block as sign-off times it
if {$side eq "block"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(FINAL_DIR)/ilion_sed.odb
  read_spef $views/ilion_sed_$corner.spef
  set ::clock_tree_built 1
  read_sdc flow/sdc/ilion_sed_func.sdc
  set_propagated_clock [all_clocks]
  write_slack_summary $check/model_${corner}_block.txt
  set mean [mean_clock_arrival clk_core]
  puts "compare: block at $corner, mean clk_core arrival $mean ns"

  # wrapper around one instance of the model
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
  }
  set wrapper [open $check/model_top.v w]
  puts $wrapper "module model_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 1 || [string match {*\[*} $name] ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  puts $wrapper "  ilion_sed u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # the functional budgets at the model's pins, counted from the mean arrival as in the block
  set constraints [open $check/model_top_$corner.sdc w]
  puts $constraints "create_clock -name clk_core -period 8.333 \[get_ports clk_core\]
create_generated_clock -name axil_aclk -source \[get_ports clk_core\] -edges {1 2 5} \[get_pins u_block/axil_aclk\]
set_propagated_clock \[all_clocks\]
set_clock_uncertainty -setup 0.25 \[all_clocks\]
set_clock_uncertainty -hold 0.05 \[all_clocks\]
set_load 0.020 \[all_outputs\]
set_input_delay -clock clk_core -max [expr {3.3 + $mean}] \[get_ports {smp_* scan_in*}\]
set_input_delay -clock clk_core -min $mean \[get_ports {smp_* scan_in*}\]
set_input_delay -clock clk_core -max [expr {3.8 + $mean}] \[get_ports evt_tready\]
set_input_delay -clock clk_core -min $mean \[get_ports evt_tready\]
set_output_delay -clock clk_core -max [expr {3.8 - $mean}] \[get_ports {evt_tvalid evt_tdata*}\]
set_output_delay -clock clk_core -min [expr {0.0 - $mean}] \[get_ports {evt_tvalid evt_tdata*}\]
set_output_delay -clock clk_core -max [expr {3.3 - $mean}] \[get_ports scan_out*\]
set_output_delay -clock clk_core -min [expr {0.0 - $mean}] \[get_ports scan_out*\]
set_input_delay -clock axil_aclk -max 8.3 \[get_ports -filter {direction == input} s_axil_*\]
set_input_delay -clock axil_aclk -min 0.0 \[get_ports -filter {direction == input} s_axil_*\]
set_output_delay -clock axil_aclk -max 8.3 \[get_ports -filter {direction == output} s_axil_*\]
set_output_delay -clock axil_aclk -min 0.0 \[get_ports -filter {direction == output} s_axil_*\]
set_multicycle_path -setup -end 2 -from \[get_clocks axil_aclk\] -to \[get_clocks clk_core\]
set_multicycle_path -hold -end 1 -from \[get_clocks axil_aclk\] -to \[get_clocks clk_core\]
set_multicycle_path -setup -start 2 -from \[get_clocks clk_core\] -to \[get_clocks axil_aclk\]
set_multicycle_path -hold -start 1 -from \[get_clocks clk_core\] -to \[get_clocks axil_aclk\]"
  close $constraints
  exit
}

# the abstract and the model as the chip reads them
read_lef $::env(TECH_LEF)
read_lef $views/ilion_sed.lef
set master [[ord::get_db] findMaster ilion_sed]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layers {}
foreach obstruction [$master getObstructions] {
  dict incr layers [[$obstruction getTechLayer] getName]
}
puts [format "compare: abstract %.2f x %.2f um, %d pins, obstruction rectangles %s" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]] $layers]
puts "compare: reading the model ilion_sed_$corner.lib"
read_liberty $views/ilion_sed_$corner.lib
read_verilog $check/model_top.v
link_design model_top
read_sdc $check/model_top_$corner.sdc
write_slack_summary $check/model_${corner}_model.txt
report_checks -to [get_ports s_axil_rdata[0]] -format full_clock_expanded
report_checks -from [get_ports s_axil_awvalid] -format full_clock_expanded

# side by side
set block {}
foreach line [split [string trim [exec cat $check/model_${corner}_block.txt]] "\n"] {
  dict set block [lrange $line 0 3] [lindex $line 4]
}
set table [open $check/model_$corner.txt w]
puts $table [format "%-5s %-4s %-6s %-9s %10s %10s %10s" corner side ports group block model difference]
foreach line [split [string trim [exec cat $check/model_${corner}_model.txt]] "\n"] {
  set key [lrange $line 0 3]
  if {[lindex $line 2] eq "all"} {
    continue
  }
  set model [lindex $line 4]
  set reference [expr {[dict exists $block $key] ? [dict get $block $key] : "none"}]
  set difference [expr {[string is double -strict $model] && [string is double -strict $reference] ? [format %.3f [expr {$model - $reference}]] : "-"}]
  puts $table [format "%-5s %-4s %-6s %-9s %10s %10s %10s" {*}$key $reference $model $difference]
}
close $table
puts [exec cat $check/model_$corner.txt]
