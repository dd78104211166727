# Legal copy of the global placement

source [file dirname [info script]]/setup.tcl
read_db $results/5_global_place.odb

# legalize
detailed_placement
check_placement -verbose
global_connect

write_db $results/5_ci_legal.odb
