# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc flop_pin {inst name} {
  return [$inst findITerm $name]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# find the scan flops and their locations
set flops {}
set is_flop [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    dict set is_flop $inst 1
  }
}
puts "scan: stitching [llength $flops] flops into $chain_count chains"

# A synchronizer's first stage samples a reset port or a constant, through at most four gates and
# port buffers. Each later stage whose input is the previous stage's output alone follows it in
# the chain, so no chain ends on a stage that is not the last and each stage's output reaches only
# the next stage.
proc is_reset_source {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match rst_* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return 1
    }
    if {$depth == 0 || [$master isSequential]} {
      return 0
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && ![is_reset_source [$input getNet] [expr {$depth - 1}]]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# the flop whose D input is the only load of this flop's output, if any
proc only_follower {inst is_flop} {
  set q_net [[flop_pin $inst Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set iterm [lindex $loads 0]
  set next [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "D" && [dict exists $is_flop $next]} {
    return $next
  }
  return ""
}

# each first stage with the stages that follow it
set stages [dict create]
set is_follower [dict create]
foreach inst $flops {
  if {![is_reset_source [[flop_pin $inst D] getNet] 4]} {
    continue
  }
  set members [list $inst]
  set q_net [[flop_pin $inst Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $is_flop $next]} {
      lappend members $next
      break
    }
  }
  if {[llength $members] == 1} {
    continue
  }
  while {[set next [only_follower [lindex $members end] $is_flop]] ne "" && [lsearch -exact $members $next] < 0} {
    lappend members $next
  }
  foreach next [lrange $members 1 end] {
    dict set is_follower $next 1
    puts "scan: [$next getName] follows synchronizer stage [$inst getName]"
  }
  dict set stages $inst $members
}

# order the flops in eight vertical strips, up the west half of each strip and down the east half
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units {}
foreach inst $flops {
  if {[dict exists $is_follower $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $stages $inst]} {
    set members [dict get $stages $inst]
  }
  lappend units [list {*}[centre $inst] $members]
}
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set ordered {}
set taken 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set want [expr {($total * ($strip + 1)) / $chain_count}]
  set members {}
  while {$taken < $want && [llength $units] > 0} {
    set unit [lindex $units 0]
    set units [lrange $units 1 end]
    lappend members $unit
    incr taken [llength [lindex $unit 2]]
  }
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  foreach unit [concat $up $down] {
    lappend ordered {*}[lindex $unit 2]
  }
}

# cut the order into chains that differ by at most one flop
set unit_of [dict create]
dict for {first members} $stages {
  foreach inst $members {
    dict set unit_of $inst $members
  }
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($total * ($chain + 1)) / $chain_count}]

  # when the cut would split a synchronizer, move the flops ahead of it behind it, so that the
  # whole synchronizer ends this chain
  set last [lindex $ordered [expr {$end - 1}]]
  if {[dict exists $unit_of $last] && $last ne [lindex [dict get $unit_of $last] end]} {
    set unit [dict get $unit_of $last]
    set first [expr {$end - 1 - [lsearch -exact $unit $last]}]
    set beyond [expr {[llength $unit] - ($end - $first)}]
    set ahead [lrange $ordered [expr {$first - $beyond}] [expr {$first - 1}]]
    set ordered [lreplace $ordered [expr {$first - $beyond}] [expr {$first + [llength $unit] - 1}] {*}$unit {*}$ahead]
  }
  lappend chains [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}

# connect enable, inputs and outputs
set enable_net [[$block findBTerm scan_en] getNet]
set chain 0
foreach members $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  foreach inst $members {
    [flop_pin $inst SCE] connect $enable_net
    [flop_pin $inst SCD] connect $previous
    set previous [net_of [flop_pin $inst Q]]
  }

  # the tail drives the scan output in place of its tie
  set tie_net [$out_term getNet]
  $out_term connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}
