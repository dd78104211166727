# Utilization target of the first plan, over the core less keep-out and macros
# expect: utilization .* more than 3 points off

export UTILIZATION_TARGET = 65
