# Placement repair

source [file dirname [info script]]/setup.tcl
read_db $results/5_global_place.odb
read_sdc flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The test controls sit under case analysis in this mode, which buffer_ports skips.
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}

# Split the scan enable's loads over an 8 x 8 grid before repair. As one net of 13,000 loads it was
# estimated again whenever repair_design resized one of its registers, at seconds a time, and that
# took most of the stage. Repair then buffers each region's net and the net above them. The reset
# net gets the same where global placement left it unbuffered, as it does with the merge's regions.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc split_by_grid {net prefix} {
  set grid 8
  set regions [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set column [expr {min($grid - 1, max(0, ($x - [$::core xMin]) * $grid / [$::core dx]))}]
    set row [expr {min($grid - 1, max(0, ($y - [$::core yMin]) * $grid / [$::core dy]))}]
    dict lappend regions ${column}_$row [list $pin $x $y]
  }
  if {[dict size $regions] == 0} {
    error "repair: no loads of [get_full_name $net] found to split"
  }

  # buffer each region at the centre of its loads
  dict for {region loads} $regions {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]) / $::dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]) / $::dbu}]
    insert_buffer -net $net -load_pins [lmap load $loads {lindex $load 0}] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name ${prefix}_region_$region
  }
  puts "repair: [get_full_name $net] split over [dict size $regions] regions"
}

# insert_buffer adds a number to the name it is given
set scan_enable [get_nets -of_objects [get_pins -of_objects [get_cells scan_en_buffer*] -filter "direction == output"]]
split_by_grid $scan_enable scan_en
set wide 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 4000 || [llength [$net getBTerms]] > 0} {
    continue
  }
  # leave the clocks to the tree builder
  if {[llength [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_clock"]] > 0} {
    continue
  }
  split_by_grid [get_nets [$net getName]] wide_[incr wide]
}

# Split the SRAM wrappers' tie nets, which reach up to 189 pins each.
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI

# tighten the slew limit for repair
set_max_transition $::env(PLACE_MAX_SLEW) [current_design]

# Estimate the wires only now. With parasitics present, insert_buffer estimates the scan enable's
# whole net again for each region it splits off.
estimate_parasitics -placement

# Repair slew, capacitance and fanout with the test controls free. Under case analysis
# repair_design leaves the scan enable, with its ten thousand loads, unbuffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design

# Repair again, for the nets that the first pass made. Buffering the scan enable's regions, it left a
# fanout buffer driving regions up to 1,800 um away with a 1.5 ns edge.
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup over every failing endpoint, then the worst one alone, and never clone a gate: a
# cloned clock gate leaves registers that the tree builder does not reach.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(PLACE_REPAIR_TNS) \
  -max_passes $::env(PLACE_REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 -skip_last_gasp -skip_gate_cloning
if {[remove_buffer_chains] > 0} {
  repair_design
}

global_connect
report_worst_slack -max
report_tns
write_db $results/6_repair.odb
