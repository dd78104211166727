# ILION-SED stage settings

# floorplan
# The core is sized from the placed area at RTL freeze (cells 1,849,151 um2 and macros 821,070 um2
# at the RTL of 6148b19) for 46% of the core less the keep-out.
export CORE_WIDTH = 2915
export CORE_HEIGHT = 2240
export CORE_MARGIN = 10
export KEEPOUT_FRACTION = 0.3333
export KEEPOUT_CLEARANCE = 1.0
export MACRO_HALO = 20
export TRACK_CHANNEL = 120
export FIFO_CHANNEL = 100
export MOUTH_DEPTH = 150
# Stack the ring A and ring B pairs with only their halos between them (floorplan.tcl), which
# brings the two channel mouths to 548 um apart (run placed-stacked).
export TRACK_STACK = 1
export MOUTH_DENSITY = 40
export UTILIZATION_TARGET = 46

# scan
export SCAN_CHAINS = 8

# power grid
export GRID_STRAP_WIDTH = 4.0
export GRID_STRAP_PITCH = 100.8

# placement
# A target of 0.60 sat on the smallest feasible density (0.58 with the cell padding), so the ring
# merge was spread over the whole core. At 0.70 it gathers and the free space goes to the edges, but
# still fills the region west of the track column. At 0.85 the failing paths are shorter and global
# route has no overflow (run placed-write-data).
export PLACE_DENSITY = 0.85
# Regions for the ring merge's units during global placement (flow/scripts/regions.tcl): the core
# region of both window banks, the match, the reduction, the close path and the ring port
# registers spans both track channel mouths and is up to REGION_CORE_HEIGHT tall above
# REGION_SOUTH_LIMIT, the keep-out's height; the seam pools and the new-record queue lie west of
# it. Each region holds its cells' padded area at REGION_FILL of the placement density. The placer
# inflates cells by about 15% more for pin density, so 0.80 leaves it about 8% of room. The regions
# are off: with them the detailed placement read -3.61 ns (-2.77 ns with the stacked column) against
# -0.78 ns without (run placed-regions).
export MERGE_REGIONS = 0
export REGION_FILL = 0.80
export REGION_CORE_HEIGHT = 1500
export REGION_MOUTH_MARGIN = 150
export REGION_SOUTH_LIMIT = 746
# Setup repair keeps this slack for the error of the wire estimate at single endpoints.
export SETUP_SLACK_MARGIN = 0.3
# Setup repair first takes every failing endpoint for up to this many passes, then the worst one
# alone. The worst endpoint alone left the release RTL's placement at -628 against -505 ns of TNS,
# with the same worst slack, and its global route at -2,570 against -2,380 ns.
export PLACE_REPAIR_TNS = 100
export PLACE_REPAIR_PASSES = 20
# Placement repair holds every net to this slew. Under the library's 2.5 ns, single-drive gates such
# as sg13g2_nand4_1 were left driving 300 to 600 um of wire with edges of 1 to 1.6 ns.
export PLACE_MAX_SLEW = 1.0

# wire parasitics
# The kit's extraction rules are nominal. The slow corner takes the maximum RC and the fast corner the
# minimum, 12% either side in capacitance. The estimates of every stage scale the same way.
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88

# routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
