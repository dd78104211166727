# Parasitic extraction

fconfigure stdout -buffering line
set prefix $::env(EXTRACT_PREFIX)
read_db $::env(EXTRACT_ODB)

# extract at nominal RC, then scale the capacitance to each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_nominal.spef
set nominal [exec cat ${prefix}_nominal.spef]
foreach {corner scale} [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] {
  set spef [open ${prefix}_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
  puts "extract: wrote ${prefix}_$corner.spef, capacitance scaled by $scale"
}
file delete ${prefix}_nominal.spef
