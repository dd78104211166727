# Filler cells

fconfigure stdout -buffering line
source [file dirname [info script]]/setup.tcl
read_db $results/10_detail_route.odb

# fill every gap in the rows
# Plain spacers only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

write_db $results/11_fill.odb
