# Scan inputs of two flops in different chains exchanged
# expect: scan_out[2] repeats scan_in[5]

set block [ord::get_db_block]

# find the scan flop whose scan input a net reaches, through buffers and hold delay cells
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  error "no scan flop after [$net getName]"
}

# walk a chain to the flop at a position
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set flop [next_scan_flop $net]
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# exchange the scan input nets of flop 400 of chain 2 and flop 900 of chain 5
set first [chain_flop 2 400]
set second [chain_flop 5 900]
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "scan case: [$first getName] and [$second getName] exchanged scan inputs"
