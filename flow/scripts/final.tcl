# Final database, netlist and reports

fconfigure stdout -buffering line
set corner_modes 1
source [file dirname [info script]]/setup.tcl
read_db $results/12_eco.odb
# give each corner its mode before the parasitics are read
read_constraints flow/sdc/ilion_sed_func.sdc
set final $::env(FINAL_DIR)
file mkdir $final

# check the layout
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $reports/final_antennas.txt]

# write the database and the DEF before extraction, which drops the router's patches
write_db $final/ilion_sed.odb
write_def $final/ilion_sed.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/ilion_sed.v

# layout picture
save_image -width 1600 $reports/final_layout.png

# extract, then scale the capacitance to each corner's RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/ilion_sed.spef
set nominal [exec cat $final/ilion_sed.spef]
foreach {corner scale} [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] {
  set spef [open $final/ilion_sed_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
  read_spef -corner $corner $final/ilion_sed_$corner.spef
}

# timing with the extracted parasitics
set ::clock_tree_built 1
read_constraints flow/sdc/ilion_sed_func.sdc
propagate_clocks
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/final_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/final_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/final_hold_slow.txt
report_clock_skew -setup -scenes slow > $reports/final_skew.txt
report_clock_skew -hold -scenes fast >> $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set summary [open $reports/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %8.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $summary "antenna nets $antenna_nets"
close $summary
puts [exec cat $reports/final_timing.txt]

# area
# Sign-off's routing check reports the wire length by layer.
report_design_area
