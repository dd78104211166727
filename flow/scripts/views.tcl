# Hand-off views

fconfigure stdout -buffering line
set corner $::env(VIEW_CORNER)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views
set_thread_count $::env(NUM_CORES)

# this corner's libraries alone
# With both corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $final/ilion_sed.odb
puts "views: $corner corner"

# extract and scale the capacitance to this corner's RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ilion_sed_nominal_$corner.spef
set scale $::env(RC_SCALE_[string toupper $corner])
set spef [open $views/ilion_sed_$corner.spef w]
puts -nonewline $spef [regsub {\*C_UNIT 1 PF} [exec cat $views/ilion_sed_nominal_$corner.spef] "*C_UNIT $scale PF"]
close $spef
file delete $views/ilion_sed_nominal_$corner.spef
read_spef $views/ilion_sed_$corner.spef
puts "views: wrote ilion_sed_$corner.spef, capacitance scaled by $scale"

# functional constraints without the driving cell
# A timing model counts the clock port's driving cell into every arc, which the top then counts again.
set constraints [open $views/ilion_sed_model.sdc w]
foreach line [split [exec cat flow/sdc/ilion_sed_func.sdc] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $constraints
set ::clock_tree_built 1
read_sdc $views/ilion_sed_model.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model
write_timing_model -library_name ilion_sed_$corner -cell_name ilion_sed $views/ilion_sed_$corner.lib
puts "views: wrote ilion_sed_$corner.lib"

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ilion_sed.lef
  file copy -force $final/ilion_sed.v $final/ilion_sed.gds $views
  file copy -force flow/sdc/ilion_sed_func.sdc flow/sdc/ilion_sed_shift.sdc $views
  puts "views: wrote ilion_sed.lef, copied the netlist, the GDS and the mode constraints"
}
