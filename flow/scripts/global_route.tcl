# Global route

fconfigure stdout -buffering line
set corner_modes 1
source [file dirname [info script]]/setup.tcl
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_constraints flow/sdc/ilion_sed_func.sdc
propagate_clocks
source [file dirname [info script]]/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# layers and capacity
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. Metal1 carries the
# follow-pins and the cell pins and is left to pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route, keeping the congestion map even when it overflows
pin_access
utl::teeStringBegin
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/global_route_congestion.rpt -allow_congestion -verbose
set said [utl::teeStringEnd]

# picture the congestion, then stop at any overflow
# The heat map needs the router's data in this session. A batch session may lack it, and the
# congestion report above then stands alone, so a failed picture does not stop the stage.
if {[catch {
  gui::set_heatmap {Routing Congestion} rebuild
  save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/Signal} false} \
    $reports/global_route_congestion.png
} message]} {
  puts "global_route: no congestion picture ($message)"
}
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $said line overflow]} {
  error "global_route: no usage table in the router's report"
}
puts "global_route: total overflow $overflow"
if {$overflow > 0} {
  write_db $results/9_global_route_overflow.odb
  error "global_route: overflow $overflow, see $reports/global_route_congestion.rpt and global_route_congestion.png"
}

# repair slew and timing with the routed parasitics
# Repair keeps 30% below the slew and capacitance limits. Run routed-second found 4 slew and 8
# capacitance misses here and sign-off found 31 and 28 on the extracted layout, whose slow corner
# scales the capacitance by 1.12 and whose wires detour around the global route.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) \
  -max_passes $::env(GRT_REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning -verbose
if {[remove_buffer_chains] > 0} {
  repair_design -slew_margin 30 -cap_margin 30
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_timing.rpt

# diodes on long nets
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt
global_connect

# figures
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/global_route_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/global_route_hold_fast.txt
set summary [open $reports/global_route_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %8.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
puts [exec cat $reports/global_route_timing.txt]
report_design_area

write_db $results/9_global_route.odb
