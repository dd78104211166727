# Scan chain cut after the second stage of the core reset's synchronous chain
# expect: chain [0-7] ends on synchronizer stage u_reset_core.assert_stages

set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
  if {[string match {u_reset_core.assert_stages*1*} [$inst getName]]} {
    set stage $inst
  }
}
set q_net [[$stage findITerm Q] getNet]

# the loads of a net, through buffers
proc damage_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend found {*}[damage_loads [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# follow the chain from the next stage to its scan output
set next_scd ""
foreach iterm [damage_loads $q_net] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next_scd $iterm
  }
}
set inst [$next_scd getInst]
set out_term ""
while {$out_term eq ""} {
  set net [[$inst findITerm Q] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set out_term $bterm
    }
  }
  foreach iterm [damage_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set inst [$iterm getInst]
    }
  }
}

# end the chain on the stage
$next_scd disconnect
$out_term disconnect
$out_term connect $q_net
