# ILION-SED stage settings

# floorplan
export CORE_WIDTH = 2850
export CORE_HEIGHT = 2190
export CORE_MARGIN = 10
export KEEPOUT_FRACTION = 0.3333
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
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
