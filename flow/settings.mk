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
export MOUTH_DENSITY = 40
export UTILIZATION_TARGET = 46

# scan
export SCAN_CHAINS = 8

# power grid
export GRID_STRAP_WIDTH = 4.0
export GRID_STRAP_PITCH = 100.8

# placement
# A target of 0.60 sat on the smallest feasible density (0.58 with the cell padding), so the ring
# merge was spread over the whole core. At 0.70 it gathers and the free space goes to the edges.
export PLACE_DENSITY = 0.70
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
