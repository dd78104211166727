# Scan flops

source [file dirname [info script]]/setup.tcl
read_db $results/2_floorplan.odb
read_sdc flow/sdc/ilion_sed_func.sdc

# swap every flop for its scan twin before the grid is built
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# count the scan flops
set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops > 0} {
  error "scan: $plain_flops flops have no scan twin"
}

write_db $results/3_scan.odb
