# Detailed route

fconfigure stdout -buffering line
source [file dirname [info script]]/setup.tcl
read_db $results/9_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "detail_route: the database holds no global route"
}

# route on the guides
detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/detail_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

# diodes where the routed wires break the antenna rules, then route those nets again
set round 0
while {[check_antennas -report_file $reports/detail_route_antennas.txt] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
  incr round
  puts "detail_route: antenna repair, round $round"
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10
  detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/detail_route_drc.rpt -verbose 1
}
global_connect

# figures
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/detail_route_drc.rpt]]
}
puts "detail_route: $markers router violations, [check_antennas] antenna violations"
report_design_area

write_db $results/10_detail_route.odb
