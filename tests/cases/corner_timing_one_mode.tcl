# Corner timing bad case
# expect: s_axil_wdata_29_hold slow

# time both corners in one mode, as the stages did before each corner had its own
unset corner_modes
