# Detailed placement and placed reports

source [file dirname [info script]]/setup.tcl
read_db $results/6_repair.odb
read_sdc flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# supply connections of the legal placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# slow-corner timing with the placement's parasitics
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/placed_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/placed_hold_fast.txt
set timing [open $reports/placed_timing.txt w]
foreach corner {slow fast} {
  puts $timing [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
close $timing
report_worst_slack -max
report_tns

# cells and area by unit
report_units $reports/placed_cells_by_unit.txt

write_db $results/7_placed.odb
