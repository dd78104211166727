# ILION-SED routed clock skew settings

# Early leaves of the routed tree are delayed until the register spread is within this, which keeps
# 0.05 ns of the plan's 0.5 ns for the wires that the timing ECO changes after it.
export CLOCK_SPREAD_TARGET = 0.45
export CLOCK_SKEW_ROUNDS = 2
