# Placement repair

source [file dirname [info script]]/setup.tcl
read_db $results/5_global_place.odb
read_sdc flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The test controls sit under case analysis in this mode, which buffer_ports skips.
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}

# Split the SRAM wrappers' tie nets, which reach up to 189 pins each.
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI

# tighten the slew limit for repair
set_max_transition $::env(PLACE_MAX_SLEW) [current_design]

# Repair slew, capacitance and fanout with the test controls free. Under case analysis
# repair_design leaves the scan enable, with its ten thousand loads, unbuffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair the worst setup paths only, and never clone a gate: a cloned clock gate leaves registers
# that the tree builder does not reach.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 -skip_last_gasp -skip_gate_cloning
if {[remove_buffer_chains] > 0} {
  repair_design
}

global_connect
report_worst_slack -max
report_tns
write_db $results/6_repair.odb
