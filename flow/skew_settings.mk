# ILION-SED routed clock skew settings

# Early leaves of the routed tree are delayed until the register spread is within this, which keeps
# 0.05 ns of the plan's 0.5 ns for the wires that the timing ECO changes after it.
export CLOCK_SPREAD_TARGET = 0.45
export CLOCK_SKEW_ROUNDS = 2
# The last pad buffer of a chain that drives several registers, with a leaf buffer's drive.
export CLOCK_PAD_LAST_BUFFER = sg13g2_buf_8
