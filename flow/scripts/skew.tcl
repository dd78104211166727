# Routed clock skew repair

fconfigure stdout -buffering line
source [file dirname [info script]]/setup.tcl
read_db $results/11_fill.odb
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/ilion_sed_func.sdc
set_propagated_clock [all_clocks]

# the core registers' clock arrivals at the slow corner, by the net that clocks them
# The plan's spread and insertion targets bind at the slow corner and are judged on extracted
# wires, which the tree stage's estimate reads 0.1 ns off by branch.
proc leaf_arrivals {} {
  set leaves [dict create]
  set ::register_pins [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {"clk_core" ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list [get_property $pin arrival_max_rise] $iterm]
  }
  return $leaves
}

# the clock input of a leaf net's driver, if the net clocks core registers alone
# Antenna diodes on the net count as no load.
proc leaf_input {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![dict exists $::register_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        && [[$inst getMaster] getName] ne $::env(DIODE_CELL)} {
      return ""
    }
  }
  if {$driver eq ""} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# measure the spread on the extracted wires of a database
proc measure {odb prefix label} {
  annotate_parasitics $odb $prefix
  set leaves [leaf_arrivals]
  set arrivals [lmap entry [concat {*}[dict values $leaves]] {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "skew: %-7s clk_core %5d registers, mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" \
    $label [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
  puts $::summary [format "%-7s mean %.3f ns  earliest %.3f ns  latest %.3f ns  spread %.3f ns" \
    $label $mean $earliest $latest [expr {$latest - $earliest}]]
  return [list $leaves $earliest $latest]
}

# a chain of pad buffers from a tap to the given clock inputs
# The last buffer of a chain that drives registers itself takes the given master, so that their clock
# edges stay as sharp as under the leaf buffer that drove them. In run routed-eighth chains of
# sg13g2_buf_2 alone drove up to seven registers, at up to 175 ps at the typical corner.
proc pad_chain {tap inputs count x y {last_master ""}} {
  for {set index 0} {$index < $count} {incr index} {
    set name clock_skew_pad_$::pads
    set master [expr {$index == $count - 1 && $last_master ne "" ? $last_master : $::pad_master}]
    set pad [odb::dbInst_create $::block $master $name]
    set pad_net [odb::dbNet_create $::block ${name}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $tap
    [$pad findITerm X] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set tap $pad_net
    incr ::pads
  }
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $tap
  }
}

# delay the early registers up to the latest register less the target
# Where a net clocks registers alone, a chain of small buffers goes ahead of its driver. The tree
# builder also hangs single registers on its upper nets among the buffers, and those registers get a
# chain of their own from that net. A chain is as long as the earliest register behind it needs, and
# no longer than lets the latest one behind it stay below the latest of all. Each round measures what
# a pad buffer added on the extracted wires and takes that into the next.
set summary [open $reports/skew.txt w]
set target $::env(CLOCK_SPREAD_TARGET)
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set last_master [[ord::get_db] findMaster $::env(CLOCK_PAD_LAST_BUFFER)]
set pad_delay $::env(CLOCK_PAD_DELAY)
set pads 0
set odb $results/11_fill.odb
lassign [measure $odb $results/11_skew_before before] leaves earliest latest
for {set round 1} {$round <= $::env(CLOCK_SKEW_ROUNDS) && $latest - $earliest > $target} {incr round} {
  set floor [expr {$latest - $target}]
  set padded {}
  set blocked 0
  set drivers 0
  start_edits
  dict for {name entries} $leaves {
    set early [lmap entry $entries {expr {[lindex $entry 0] < $floor ? $entry : [continue]}}]
    if {[llength $early] == 0} {
      continue
    }
    set net [$block findNet $name]
    set input [leaf_input $net]
    set behind [expr {$input eq "" ? $early : $entries}]
    set first [tcl::mathfunc::min {*}[lmap entry $early {lindex $entry 0}]]
    set last [tcl::mathfunc::max {*}[lmap entry $behind {lindex $entry 0}]]
    set room [expr {int(floor(($latest - $last) / $pad_delay))}]
    set count [expr {min(int(ceil(($floor - $first) / $pad_delay)), $room)}]
    if {$count < 1} {
      incr blocked
      continue
    }
    if {$input ne ""} {
      set driver [$input getInst]
      set tap [$input getNet]
      pad_chain $tap [list $input] $count {*}[$driver getLocation]
      incr drivers
    } else {
      set sum_x 0
      set sum_y 0
      foreach entry $early {
        lassign [[lindex $entry 1] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      pad_chain $net [lmap entry $early {lindex $entry 1}] $count \
        [expr {$sum_x / [llength $early]}] [expr {$sum_y / [llength $early]}] \
        [expr {[llength $early] > 1 ? $last_master : ""}]
    }
    lappend padded [list [lmap entry $early {lindex $entry 1}] $first $count]
  }
  puts [format "skew: round %d, floor %.3f ns, %d chains at %.3f ns a pad buffer, %d of them ahead of a leaf driver, %d nets without room, %d pad buffers in all" \
    $round $floor [llength $padded] $pad_delay $drivers $blocked $pads]
  puts $summary [format "round %-2d floor %.3f ns  chains %d  ahead of a leaf driver %d  without room %d  pad buffers %d in all  pad delay taken %.3f ns" \
    $round $floor [llength $padded] $drivers $blocked $pads $pad_delay]
  if {[llength $padded] == 0} {
    break
  }
  finish_edits skew
  set odb $results/11_skew_round$round.odb
  write_db $odb
  lassign [measure $odb $results/11_skew_round$round round$round] leaves earliest latest

  # take the measured delay of a pad buffer into the next round
  set arrival [dict create]
  dict for {name entries} $leaves {
    foreach entry $entries {
      dict set arrival [lindex $entry 1] [lindex $entry 0]
    }
  }
  set shift 0.0
  set added 0
  foreach record $padded {
    lassign $record iterms first count
    set shift [expr {$shift + [tcl::mathfunc::min {*}[lmap iterm $iterms {dict get $arrival $iterm}]] - $first}]
    incr added $count
  }
  set pad_delay [expr {max(0.05, $shift / $added)}]
}
close $summary

# keep the last round's database
if {$odb eq "$results/11_fill.odb"} {
  write_db $results/11_skew.odb
} else {
  file rename -force $odb $results/11_skew.odb
}
