# ILION-SED back-end stage settings

export FINAL_DIR = $(abspath $(BUILD)/final)
export VIEWS_DIR = $(abspath $(BUILD)/views)
export QT_QPA_PLATFORM = offscreen
export DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The trunk is buffered every 600 um by sg13g2_buf_16. At 200 um with sg13g2_buf_8 the register tree
# had 13 repeaters at 0.14 ns each, while the wire between two of them added 3 to 20 ps, and the mean
# insertion delay was 3.13 ns. At 800 um the smaller buffer left trunk edges of 270 to 340 ps.
export CTS_BUF_DISTANCE = 600
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_TREE_BUF = sg13g2_buf_16
export CTS_NDR = root_only
export CTS_REPAIR_TNS = 0
export CTS_REPAIR_PASSES = 20
export SRAM_CLOCK_LEAD = 0.65
export SRAM_LEAD_TOLERANCE = 0.05
export TAP_BUFFER = sg13g2_buf_8
export TAP_BUFFER_DELAY = 0.15
export CLOCK_BALANCE_TOLERANCE = 0.1
# One of the tree builder's delay buffers comes off the register trunk, about 0.15 ns.
export CLOCK_TRUNK_DELAY_CUT = 1
# Gated branches aim this far ahead of the ungated registers, as their estimate reads early.
export CLOCK_GATED_LEAD = 0.08
# Gated branches that stay early are delayed by a chain of these, at first taken at this delay each.
export CLOCK_PAD_BUFFER = sg13g2_buf_2
export CLOCK_PAD_DELAY = 0.1
export CLOCK_GATE_REACH = 400
export CLOCK_GATE_FAR_REACH = 800
export CLOCK_LEAF_SPAN = 400
export CLOCK_SINK_SPREAD = 300
# Clock wire rating for placement estimates, in kohm and pF per um. Fitted to the extracted clock
# arrivals of routed-third at the slow corner, where it puts the register mean within 0.08 ns and
# the SRAM leads within 0.1 ns. The platform's rating of 2.49e-3 and 1.45e-4 put the leads 0.1 to
# 0.3 ns short.
export CLOCK_WIRE_RES = 0.4E-03
export CLOCK_WIRE_CAP = 1.87E-04
export HOLD_SLACK_MARGIN = 0.03

# global route
# The reserves of 0.65 and 0.5 on Metal2 and Metal3 overflowed the ring A channel by 1,418 edges
# after three rounds. What overflows is horizontal and inside the two track channels, where Metal3
# and Metal5 are the only horizontal layers, so those two keep the smallest reserves. Metal5 carries
# under a fifth of the demand over the block.
export GRT_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.45 Metal3 0.25 Metal4 0.1 Metal5 0
export GRT_CONGESTION_ITERATIONS = 100
export GRT_REPAIR_TNS = 0
export GRT_REPAIR_PASSES = 20
export DIODE_CELL = sg13g2_antennanp

# detailed route and fill
export DRT_END_ITERATION = 64
# Each antenna round runs the router's first passes again on the whole block.
export DRT_ANTENNA_ROUNDS = 1
# Only the plain spacers, which hold no devices. The wide ones cut the filler count about fourfold,
# which the layout checks' run time follows.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# routed timing fixes
export ECO_REPAIR_TNS = 0
export ECO_REPAIR_PASSES = 20

# extraction and stream-out
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
export KLAYOUT_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
export KLAYOUT_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
export CELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
