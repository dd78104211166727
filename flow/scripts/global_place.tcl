# Global placement

source [file dirname [info script]]/setup.tcl
read_db $results/4_grid.odb
read_sdc flow/sdc/ilion_sed_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# spread the cells, weighting the critical nets
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# release the channel density limits
# The detailed placer takes a partial blockage for a hard one and moves every cell out of it. Over
# whole channels that left 1,000 SRAM read registers without a legal site (DPL-0036), so the limits
# serve global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# chains follow the placement
source [file dirname [info script]]/scan_stitch.tcl
global_connect

# placed timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/5_global_place.odb
