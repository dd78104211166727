# Clock tree

fconfigure stdout -buffering line
set corner_modes 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_gates.tcl
read_db $results/7_placed.odb
read_constraints flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl

# rate clock wires as extracted
# The platform's clock rating put the routed-third tree's trunk 0.3 to 0.5 ns late against extraction
# and its leaves early, so the SRAM clocks came out 0.1 to 0.3 ns earlier than planned. This rating
# is fitted to the extracted arrivals themselves and replaces the per-net fit of wire_rc.tcl here.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# every register must be clocked
# A copied clock gate drives its registers with no clock of the constraints, and they then go untimed.
proc check_clocked {step} {
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] \
        && [llength [get_property $pin clocks]] == 0} {
      incr unclocked
    }
  }
  if {$unclocked > 0} {
    error "cts: $unclocked registers have no clock $step, look for a copied clock gate"
  }
}
check_clocked "before the tree"

# take the SRAM clock pins off the clock net
# The tree builder would balance the macros to the registers on a branch of their own. They are hung
# on an earlier point of the register tree once it is built.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend sram_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "cts: [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins taken off the tree"

# take the forwarded clock port buffer off the register clock
# The tree builder skips a clock net that already drives a buffer, which would leave the register
# clock unbuffered. The port buffer is hung on the built tree instead.
set port_buffer ""
foreach iterm [[[$block findBTerm axil_aclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "cts: axil_aclk has no port buffer"
}
set axil_root [[$port_buffer findITerm A] getNet]
[$port_buffer findITerm A] disconnect
puts "cts: [$port_buffer getName] taken off [$axil_root getName]"

# take the divider's clock gate off the core clock
# The tree builder balances the gate as a sink of the core tree and chained some 30 delay buffers
# ahead of it, which put the register clock 4 ns behind the core registers. The gate is hung on the
# core tree by hand once both trees are built.
set divider_gate [$block findInst [get_full_name [get_cells -hierarchical \
  -filter "ref_name == sg13g2_slgcp_1 && full_name =~ u_clock_divider*"]]]
set divider_clock [$divider_gate findITerm CLK]
$divider_clock disconnect
puts "cts: [$divider_gate getName] taken off the core clock"

# gather the register clock's sinks beside the register file
# Global placement leaves the register domain's reset synchronizer, and the divider gate with it,
# beside the reset pin on the south edge, 1.9 mm from the register file. The tree builder then
# copies the gate, and the copy carries no generated clock. The gate and every sink far from the
# middle of the register clock's sinks move next to the register file instead.
set divider_output [[$divider_gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$divider_output getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
    lappend sinks [$iterm getInst]
  }
}
set middle_x [lindex [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 0}]] [expr {[llength $sinks] / 2}]]
set middle_y [lindex [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 1}]] [expr {[llength $sinks] / 2}]]
foreach inst [concat $sinks [list $divider_gate]] {
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > $::env(CLOCK_SINK_SPREAD) * $dbu} {
    puts [format "cts: %s moved %.0f um to the register file" [$inst getName] \
      [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / double($dbu)}]]
    $inst setLocation $middle_x $middle_y
  }
}
detailed_placement

# build the tree
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf cluster may exceed it.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -tree_buf $::env(CTS_TREE_BUF) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets

# the driving instance of a net, or none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the input pins on a net
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# keep the wide rule on the trees of the clock ports alone
# Every clock gate starts a tree of its own, whose root nets below the gate also got the double
# spacing. They run among the records' pins on Metal2, and carried 61 of the 71 violations that
# detailed routing no longer cleared in run routed-fourth. A net keeps the rule only if the buffers
# above it lead back to a port rather than to a clock gate.
proc clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
set narrowed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set source [clock_source $net]
  if {$source ne "" && [string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "cts: wide rule taken off $narrowed nets below clock gates"

# split clock buffers that drive more than the fanout limit
# The tree builder limits its leaf clusters but not the root buffer below a clock gate, which drove
# 16 cluster buffers on each 128-register gated clock. Copies of the buffer on the same input take
# the loads in groups from west to east, so the branch keeps its depth and its delay.
set limit $::env(CTS_CLUSTER_SIZE)
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  set loads [net_loads $net]
  if {$driver eq "" || [llength $loads] <= $limit || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  set copies [expr {([llength $loads] + $limit - 1) / $limit - 1}]
  if {[llength [$input getITerms]] - 1 + $copies > $limit} {
    error "cts: [$driver getName] drives [llength $loads] clock loads and its input net has no room for copies"
  }
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  for {set index 1} {$index <= $copies} {incr index} {
    set group [lrange $loads [expr {$index * $limit}] [expr {($index + 1) * $limit - 1}]]
    set name [$driver getName]_split$index
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  incr split
}
puts "cts: $split clock buffers over the fanout limit split"

# split clock buffers whose loads spread too far
# A record's flip-flops lie along its data, and the tree builder left leaf buffers under the seam pool
# gates driving four flip-flops over 1.2 mm of wire, with clock edges of 168 ps at the typical corner.
# Such a buffer keeps the half of its loads on the west or south side, and a copy on the same input
# takes the other half.
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# give a full clock net a copy of its driver, on the driver's own input
# Below a seam pool gate both nets above the leaves already carry eight buffers, so a leaf buffer
# whose loads spread over 800 um would keep them all. The driver's copy stands beside it and takes
# the leaf buffer's copy, which keeps the branch's depth.
proc make_room {net} {
  set parent [net_driver $net]
  if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
    return ""
  }
  set upper [[$parent findITerm A] getNet]
  if {[llength [$upper getITerms]] > $::limit} {
    return ""
  }
  set name [$parent getName]_room$::room_copies
  set copy [odb::dbInst_create $::block [$parent getMaster] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect $upper
  [$copy findITerm X] connect $output
  $copy setLocation {*}[$parent getLocation]
  $copy setPlacementStatus PLACED
  incr ::room_copies
  return $output
}
set room_copies 0
set span_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set spread_split 0
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set loads [net_loads $net]
    if {$driver eq "" || [llength $loads] < 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm $loads {
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [load_span $net] width height
    if {$width + $height <= $span_limit} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getITerms]] > $limit} {
      set input [make_room $input]
      if {$input eq ""} {
        puts "cts: [$driver getName] spreads over [expr {($width + $height) / $dbu}] um, its input net has no room for a copy"
        continue
      }
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $loads]
    set half [expr {[llength $loads] / 2}]
    set name [$driver getName]_near$round
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $output
    foreach {group inst} [list [lrange $loads 0 [expr {$half - 1}]] $driver [lrange $loads $half end] $copy] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] located x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $copy} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    incr found
  }
  incr spread_split $found
  if {$found == 0} {
    break
  }
}
puts "cts: $spread_split clock buffers over [set ::env(CLOCK_LEAF_SPAN)] um of load span split, $room_copies of them below a new copy of a full net's driver"

# move flip-flops off the nets between clock buffers where they lie far from the driver
# The tree builder hangs a few flip-flops on the nets that feed its leaf buffers. An SRAM read data
# register 800 um from such a net's driver read 153 ps at the typical corner on the global-route
# estimate. A flip-flop over half the leaf span from the driver moves to the nearest leaf buffer on
# the same net that has room and stands within that distance, so it is clocked a level later, as
# the flip-flops around it are.
set far_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu / 2}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set buffers {}
  set flops {}
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  lassign [[$driver findITerm X] getAvgXY] located driver_x driver_y
  foreach iterm $flops {
    lassign [$iterm getAvgXY] located x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set nearest ""
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [llength [net_loads $output]] >= $limit} {
        continue
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $output]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $far_limit} {
      continue
    }
    puts "cts: [[$iterm getInst] getName] moves from [$net getName] to [[lindex $nearest 1] getName]"
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    incr moved
  }
}
puts "cts: $moved flip-flops far from their upper clock net's driver moved onto a leaf buffer"

# tell the tree builder's copies of the divider gate from copies of other gates
# Every clock gate has the divider's master, so a copy is the divider's only if it shares its enable.
proc divider_copy {inst divider_gate} {
  if {$inst eq $divider_gate || [$inst getMaster] ne [$divider_gate getMaster]
      || ![string match *clone* [$inst getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm GATE] getNet] eq [[$divider_gate findITerm GATE] getNet]}]
}

# give each clock gate a single root buffer
# A split or copied buffer below a clock gate joins the gate's output net. The gate has the drive of a
# size 1 cell, and with two to four sg13g2_buf_16 inputs on its output it switched in 0.5 to 0.9 ns
# with edges of 0.7 to 1 ns, against 0.23 ns into one buffer. One root buffer beside the gate takes
# those loads instead.
set gate_roots 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || $inst eq $divider_gate
      || [divider_copy $inst $divider_gate]} {
    continue
  }
  set gate_output [[$inst findITerm GCLK] getNet]
  set loads [net_loads $gate_output]
  if {[llength $loads] < 2} {
    continue
  }
  set name gate_root_$gate_roots
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] $name]
  set root_net [odb::dbNet_create $block ${name}_net]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $gate_output
  [$root findITerm X] connect $root_net
  $root setLocation {*}[$inst getLocation]
  $root setPlacementStatus PLACED
  incr gate_roots
}
puts "cts: $gate_roots clock gates given a root buffer"

# merge the tree builder's copies of the divider gate back into it
# The builder copies the gate to split the register clock's loads. The copy carries no generated
# clock, so its 135 registers would go untimed; its loads move back to the gate's own output.
set divider_output [[$divider_gate findITerm GCLK] getNet]
foreach inst [$block getInsts] {
  if {![divider_copy $inst $divider_gate]} {
    continue
  }
  set copy_output [[$inst findITerm GCLK] getNet]
  foreach iterm [$copy_output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $divider_output
    }
  }
  puts "cts: [$inst getName] merged back into [$divider_gate getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_output
}

# take delay buffers off the register trunk
# The tree builder delays the ungated register tree by a chain of buffers at the root until it meets
# the deepest gated branch. That put the mean insertion delay of run routed-eighth at 2.56 ns on
# extracted wires, over the plan's 2.5 ns. The last buffers of the chain come off, and the steps
# below bring the gated branches to the ungated registers. The gates that they hang on the register
# tree load it, which took back 0.14 ns of the 0.15 ns that one buffer gave, but the mean of all
# registers still came out 0.07 ns lower on the placement of run routed-eighth.
set core_net [[$block findBTerm clk_core] getNet]
set split_net $core_net
while {[llength [net_loads $split_net]] == 1} {
  set output [[[lindex [net_loads $split_net] 0] getInst] findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    break
  }
  set split_net [$output getNet]
}
set trunk {}
foreach iterm [net_loads $split_net] {
  set chain {}
  set inst [$iterm getInst]
  while {[string match delaybuf_* [$inst getName]]} {
    lappend chain $inst
    set loads [net_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
  if {[llength $chain] > [llength $trunk]} {
    set trunk $chain
  }
}
set cut [expr {min($::env(CLOCK_TRUNK_DELAY_CUT), [llength $trunk])}]
foreach inst [lreverse [lrange $trunk [expr {[llength $trunk] - $cut}] end]] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  puts "cts: [$inst getName] taken off the register trunk"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: $cut of [llength $trunk] delay buffers taken off the register trunk below [$split_net getName]"
propagate_clocks
estimate_parasitics -placement
check_clocked "after the tree"

# mean arrival at the registers of one clock, at the slow corner
proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      lappend arrivals [rise_arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %-8s %5d registers, mean clock arrival %.3f ns at the slow corner" $clock [llength $arrivals] $mean]
  return $mean
}

# the buffer nets of a tree below a net, with their drivers and the arrival there
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    # Pad chains and gate tap buffers offer no tap, since a load there would move the gate behind them.
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]
        || [string match clock_pad_* [[$iterm getInst] getName]] || [string match gate_tap_* [[$iterm getInst] getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    set next [$output getNet]
    if {$next eq "NULL"} {
      continue
    }
    lappend found [list $next $output [rise_arrival [[$iterm getInst] getName]/X]]
    lappend found {*}[tree_nets $next]
  }
  return $found
}

# the tap whose arrival, plus the delay behind a clock input at x y, comes nearest the target
# A tap must stay under the fanout limit. The wire to the input is rated at 0.2 ps per um, and a far
# tap pays a small penalty, so that among equal taps the nearest wins.
proc best_tap {x y taps delay target reach} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver arrival
    if {[llength [$net getITerms]] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {$arrival + $delay + 0.0002 * $distance}]
    set cost [expr {abs($estimate - $target) + 0.0001 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance $estimate]
    }
  }
  return $best
}

# connect a clock input to its best tap
proc hang_on_tree {input taps delay target {reach 1e9}} {
  lassign [$input getAvgXY] found x y
  set best [best_tap $x $y $taps $delay $target $reach]
  if {$best eq ""} {
    error "cts: no tap for [[$input getInst] getName]"
  }
  lassign $best net arrival distance estimate
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  puts [format "cts: %-40s on %-50s arrival %.3f ns, %.0f um away, expected %.3f ns for %.3f ns" \
    [[$input getInst] getName] [$net getName] $arrival $distance $estimate $target]
  return $estimate
}

# a clock buffer at a place, driving the given loads
proc clock_buffer {name loads x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(TAP_BUFFER)] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach load $loads {
    $load connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# mean arrival of the core registers under no clock gate
proc ungated_mean {} {
  set gated [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      foreach pin [gated_registers $inst] {
        dict set gated $pin 1
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $gated [$inst getName]/[[$iterm getMTerm] getName]]
        || "clk_core" ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      continue
    }
    lappend arrivals [rise_arrival [get_full_name $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %5d core registers under no clock gate, mean clock arrival %.3f ns" [llength $arrivals] $mean]
  return $mean
}

# the target of the gated branches
# Gated branches are balanced to the ungated registers, which no step below hangs elsewhere, and
# not to the mean of all registers, which rose by 0.08 ns over these steps in run routed-eighth as
# early branches were delayed and late ones found no earlier tap. On extracted wires that run's
# gated branches came out 0.09 ns later against their estimate than the ungated tree did, so they
# aim early by CLOCK_GATED_LEAD.
proc gate_target {} {
  return [expr {[ungated_mean] - $::env(CLOCK_GATED_LEAD)}]
}

# hang the divider's gate so that the register clock registers meet the gated target
# Its delay to those registers is measured first with the gate on the clock root.
set gate_target [gate_target]
set core_net [[$block findBTerm clk_core] getNet]
$divider_clock connect $core_net
estimate_parasitics -placement
set divider_clock_name [$divider_gate getName]/CLK
set delay [expr {[register_mean clk_axil] - [rise_arrival $divider_clock_name]}]
puts [format "cts: register clock tree %.3f ns from the divider's clock pin" $delay]
for {set round 0} {$round < 3} {incr round} {
  set expected [hang_on_tree $divider_clock [tree_nets $core_net] $delay $gate_target]
  estimate_parasitics -placement
  set axil_mean [register_mean clk_axil]
  if {abs($axil_mean - $gate_target) < $::env(CLOCK_BALANCE_TOLERANCE)} {
    break
  }
  set delay [expr {$delay + $axil_mean - $expected}]
}

# move each gated branch toward the target
# The tree builder balances the clock gates' branches coarsely. On routed-third their means ran from
# 2.77 to 3.54 ns, and the gated branches alone made the register spread of 0.8 ns. A gate whose
# registers miss the target by more than the tolerance is hung on a nearby tap of the ungated tree.
# Only gates on the ungated core tree move. The register clock's gates stay below the divider.
set core_taps [tree_nets $core_net]
set gates {}
foreach net [concat [list $core_net] [lmap tap $core_taps {lindex $tap 0}]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && $inst ne $divider_gate} {
      lappend gates $inst
    }
  }
}
puts "cts: [llength $gates] clock gates on the core clock tree"

# hang a gate, or the tap buffer ahead of it, nearest the target
# Taps near the merge are often full under the fanout limit. Where no free tap within reach comes
# within half the tolerance, a tap buffer beside the gate is hung a level higher up, where nets
# have room, if that comes nearer. A gate that still misses by twice the tolerance looks for both
# within a longer reach. The size table's gate on the south edge found no tap within reach in time
# for its registers, which ended 0.39 ns late on the placement of run routed-eighth. The longer
# reach is kept for such gates, since long tap wires load the tree above all registers.
set gate_taps 0
proc tap_error {tap target} {
  return [expr {$tap eq "" ? 1e9 : abs([lindex $tap 3] - $target)}]
}
proc hang_gate {gate mean target} {
  set input [$gate findITerm CLK]
  set driver [net_driver [$input getNet]]
  if {$driver ne "" && [string match gate_tap_* [$driver getName]]} {
    set input [$driver findITerm A]
  }
  set below [expr {$mean - [rise_arrival [[$input getInst] getName]/[[$input getMTerm] getName]]}]
  set buffered_below [expr {$below + $::env(TAP_BUFFER_DELAY)}]
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  lassign [$input getAvgXY] found x y
  foreach reach [list $::env(CLOCK_GATE_REACH) $::env(CLOCK_GATE_FAR_REACH)] {
    set buffer 0
    set error [tap_error [best_tap $x $y $::core_taps $below $target $reach] $target]
    if {[$input getInst] eq $gate && $error > $tolerance / 2} {
      set buffered_error [tap_error [best_tap $x $y $::core_taps $buffered_below $target $reach] $target]
      if {$buffered_error < $error} {
        set buffer 1
        set error $buffered_error
      }
    }
    if {$error <= 2 * $tolerance} {
      break
    }
  }
  if {$buffer} {
    $input disconnect
    set tap_buffer [clock_buffer gate_tap_$::gate_taps [list $input] $x $y]
    incr ::gate_taps
    hang_on_tree [$tap_buffer findITerm A] $::core_taps $buffered_below $target $reach
  } else {
    hang_on_tree $input $::core_taps $below $target $reach
  }
}
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  foreach gate $gates {
    set pins [gated_registers $gate]
    if {[llength $pins] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {rise_arrival $pin}]] / [llength $pins]}]
    if {abs($mean - $gate_target) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    hang_gate $gate $mean $gate_target
    incr moved
  }
  puts "cts: round $round, $moved clock gates moved toward the target, $gate_taps tap buffers in all"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  set gate_target [gate_target]
}

# delay the gated branches that stay early
# The taps of the ungated tree lie a buffer level apart, 0.15 to 0.3 ns, so many gates find no tap at
# the arrival that they need. A gate whose registers stay early by more than the tolerance gets a
# chain of small buffers ahead of its clock pin. The delay of a chain buffer is measured after each
# round, and the next round pads what is left with that value.
proc gated_mean {gate} {
  set pins [gated_registers $gate]
  if {[llength $pins] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {rise_arrival $pin}]] / [llength $pins]}]
}
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set pad_delay $::env(CLOCK_PAD_DELAY)
set pads 0

# a chain of pad buffers ahead of a clock input
proc pad_ahead {input count x y} {
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_$::pads
    set pad [odb::dbInst_create $::block $::pad_master $name]
    set pad_net [odb::dbNet_create $::block ${name}_net]
    $pad_net setSigType CLOCK
    set tap [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $tap
    [$pad findITerm X] connect $pad_net
    $input connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr ::pads
  }
}
for {set round 0} {$round < 3} {incr round} {
  set padded [dict create]
  foreach gate $gates {
    set mean [gated_mean $gate]
    if {$mean eq "" || $gate_target - $mean <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    set count [expr {max(1, int(($gate_target - $mean) / $pad_delay + 0.5))}]
    pad_ahead [$gate findITerm CLK] $count {*}[$gate getLocation]
    dict set padded $gate [list $mean $count]
  }
  puts [format "cts: round %d, %d clock gates delayed at %.3f ns a pad buffer, %d pad buffers in all" \
    $round [dict size $padded] $pad_delay $pads]
  if {[dict size $padded] == 0} {
    break
  }
  estimate_parasitics -placement
  set gate_target [gate_target]
  set shift 0.0
  set added 0
  dict for {gate before} $padded {
    lassign $before mean count
    set shift [expr {$shift + [gated_mean $gate] - $mean}]
    incr added $count
  }
  set pad_delay [expr {max(0.05, $shift / $added)}]
}
set core_mean [register_mean clk_core]

# hang each SRAM ahead of the core registers
# The SRAM branches are measured after hanging and hung again with the error taken into the delay
# behind the tap, since the load of a long tap wire on its driver is not in the tap's arrival.
set core_taps [tree_nets $core_net]
puts "cts: [llength $core_taps] buffer nets on the ungated core clock tree"
set index 0
set sram_buffers {}
dict for {inst pins} $sram_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set buffer [clock_buffer sram_clock_$index $pins $x $y]
  dict set sram_buffers $buffer $::env(TAP_BUFFER_DELAY)
  incr index
}
set best_taps [dict create]
for {set round 0} {$round < 3} {incr round} {
  set expected [dict create]
  set target [expr {$core_mean - $::env(SRAM_CLOCK_LEAD)}]
  dict for {buffer delay} $sram_buffers {
    dict set expected $buffer [hang_on_tree [$buffer findITerm A] $core_taps $delay $target]
  }
  estimate_parasitics -placement
  set core_mean [register_mean clk_core]
  set worst 0.0
  dict for {buffer delay} $sram_buffers {
    set arrival [rise_arrival [$buffer getName]/X]
    set error [expr {abs($core_mean - $arrival - $::env(SRAM_CLOCK_LEAD))}]
    set worst [expr {max($worst, $error)}]
    if {![dict exists $best_taps $buffer] || $error < [lindex [dict get $best_taps $buffer] 1]} {
      dict set best_taps $buffer [list [[$buffer findITerm A] getNet] $error]
    }
    dict set sram_buffers $buffer [expr {$delay + $arrival - [dict get $expected $buffer]}]
  }
  puts [format "cts: round %d, SRAM clock leads within %.3f ns of %.2f ns" $round $worst $::env(SRAM_CLOCK_LEAD)]
  if {$worst < $::env(SRAM_LEAD_TOLERANCE)} {
    break
  }
}

# keep each SRAM on the tap of its best round
# A corrected delay can move a branch to a tap whose wire loads it differently, so the rounds need
# not converge.
dict for {buffer best} $best_taps {
  set input [$buffer findITerm A]
  if {[$input getNet] ne [lindex $best 0]} {
    $input disconnect
    $input connect [lindex $best 0]
  }
}
estimate_parasitics -placement
set core_mean [register_mean clk_core]

# delay the SRAM clocks that lead by too much
# Taps lie a buffer level apart, so a branch can stay 0.15 to 0.2 ns early, and ring B's odd bank
# led by 0.81 ns on extracted wires in run routed-eighth. Such a branch gets pad buffers ahead of
# its tap buffer, at the delay that the gate pads measured.
proc pad_early_srams {} {
  set pads 0
  dict for {buffer delay} $::sram_buffers {
    set lead [expr {$::core_mean - [rise_arrival [$buffer getName]/X]}]
    set count [expr {int(($lead - $::env(SRAM_CLOCK_LEAD)) / $::pad_delay + 0.5)}]
    if {$lead - $::env(SRAM_CLOCK_LEAD) <= $::env(SRAM_LEAD_TOLERANCE) || $count < 1} {
      continue
    }
    pad_ahead [$buffer findITerm A] $count {*}[$buffer getLocation]
    incr pads $count
    puts [format "cts: %s leads by %.3f ns, %d pad buffers ahead of it" [$buffer getName] $lead $count]
  }
  if {$pads > 0} {
    estimate_parasitics -placement
    set ::core_mean [register_mean clk_core]
  }
}
pad_early_srams

# take pads back off a branch that they made late
# A pad buffer on a long SRAM branch can cost more than the gate pads measured: in run routed-tenth
# one pad took the low event FIFO from a lead of 0.751 ns to 0.471 ns.
proc unpad_one {input} {
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
    return 0
  }
  set tap [[$driver findITerm A] getNet]
  $input disconnect
  [$driver findITerm A] disconnect
  [$driver findITerm X] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $input connect $tap
  return 1
}
proc unpad_late_srams {} {
  for {set round 0} {$round < 4} {incr round} {
    set removed 0
    dict for {buffer delay} $::sram_buffers {
      set lead [expr {$::core_mean - [rise_arrival [$buffer getName]/X]}]
      if {$::env(SRAM_CLOCK_LEAD) - $lead > $::env(SRAM_LEAD_TOLERANCE) && [unpad_one [$buffer findITerm A]]} {
        puts [format "cts: %s leads by %.3f ns, one pad buffer taken off" [$buffer getName] $lead]
        incr removed
      }
    }
    if {$removed == 0} {
      break
    }
    estimate_parasitics -placement
    set ::core_mean [register_mean clk_core]
  }
}
unpad_late_srams

# keep the core clock tree out of the macro column
# The tree builder joins loads in different SRAM channels by nets that cross the macros between
# them, which block every signal layer, and global routing overflowed on such nets. Each load in a
# channel that shares its net with another channel is hung instead on a tap west of the column
# that feeds no other channel, at the arrival that it had. The SRAM clock pins are left alone.
set column_x1 [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]}}]]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && abs([[$inst getBBox] xMax] - $column_x1) <= $dbu} {
    lappend column $inst
  }
}
set column_x [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]]
proc channel_of {x y} {
  if {$x < $::column_x} {
    return -1
  }
  set below 0
  foreach inst $::column {
    if {[[$inst getBBox] yMax] <= $y} {
      incr below
    }
  }
  return $below
}

# the channels of a net's loads, -1 for those west of the column
proc load_channels {net} {
  set channels {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend channels [channel_of $x $y]
    }
  }
  return $channels
}
proc crossing_buffers {} {
  set crossing {}
  foreach tap [tree_nets $::core_net] {
    lassign $tap net driver arrival
    lassign [$driver getAvgXY] found driver_x driver_y
    set keep [channel_of $driver_x $driver_y]
    if {$keep < 0} {
      set keep [lindex [lsearch -all -inline -integer -not [load_channels $net] -1] 0]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set channel [channel_of $x $y]
      if {$channel >= 0 && $channel != $keep} {
        lappend crossing $iterm
      }
    }
  }
  return $crossing
}

# hang each such load on a west tap that feeds no other channel
# A load may be a buffer, a dummy load of the tree builder or a register's clock pin.
proc uncross {crossing} {
  foreach iterm $crossing {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set channel [channel_of $x $y]
    set output [$inst findITerm X]
    set below {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [lmap tap [tree_nets [$output getNet]] {lindex $tap 0}]
    }
    set west_taps {}
    foreach tap [tree_nets $::core_net] {
      lassign $tap net driver arrival
      lassign [$driver getAvgXY] found driver_x driver_y
      set others [lsearch -all -inline -integer -not [lsearch -all -inline -integer -not [load_channels $net] -1] $channel]
      if {$driver_x < $::column_x - $::env(MACRO_HALO) * $::dbu && $net ni $below && [llength $others] == 0} {
        lappend west_taps $tap
      }
    }
    hang_on_tree $iterm $west_taps 0.0 [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
# Legalize first: the tree builder drops buffers into halos and gaps, and legalization can move
# them by over 200 um into another channel.
detailed_placement
for {set round 1} {$round <= 3} {incr round} {
  set crossing [crossing_buffers]
  puts "cts: round $round, [llength $crossing] clock loads fed across a macro"
  if {[llength $crossing] == 0} {
    break
  }
  uncross $crossing
  estimate_parasitics -placement
}

# bring back each SRAM branch that the passes above left outside the lead window
# Loads hung on a west tap by the column pass make that tap later, and in the first layout of the
# three-stage reset synchronizer the size table's clock came out 0.397 ns ahead of the register mean.
# A branch more than twice the tolerance off is hung again, its pads taken off first, on the taps
# that the column pass allows for its channel, never on its own output. The re-hang's estimate is off
# by up to 0.13 ns, so a tighter bound only moves branches about: with the tolerance alone, four
# branches were hung again twice, three of them ended outside the window, and the size table's was
# hung on its own output and left unclocked.
proc sram_taps {buffer} {
  lassign [[$buffer findITerm A] getAvgXY] found x y
  set channel [channel_of $x $y]
  set taps {}
  foreach tap [tree_nets $::core_net] {
    lassign $tap net driver arrival
    if {$net eq [[$buffer findITerm X] getNet]} {
      continue
    }
    if {$channel < 0} {
      lappend taps $tap
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set others [lsearch -all -inline -integer -not [lsearch -all -inline -integer -not [load_channels $net] -1] $channel]
    if {$driver_x < $::column_x - $::env(MACRO_HALO) * $::dbu && [llength $others] == 0} {
      lappend taps $tap
    }
  }
  return $taps
}
estimate_parasitics -placement
set core_mean [register_mean clk_core]
for {set round 0} {$round < 2} {incr round} {
  set expected [dict create]
  dict for {buffer delay} $sram_buffers {
    set lead [expr {$core_mean - [rise_arrival [$buffer getName]/X]}]
    if {abs($lead - $::env(SRAM_CLOCK_LEAD)) <= 2 * $::env(SRAM_LEAD_TOLERANCE)} {
      continue
    }
    set input [$buffer findITerm A]
    set tap [$input getNet]
    while {[unpad_one $input]} {
      set tap [$input getNet]
    }
    puts [format "cts: %s leads by %.3f ns, hung again" [$buffer getName] $lead]
    if {[catch {hang_on_tree $input [sram_taps $buffer] $delay [expr {$core_mean - $::env(SRAM_CLOCK_LEAD)}]} estimate]} {
      puts "cts: $estimate, [$buffer getName] stays on [$tap getName]"
      if {[$input getNet] ne $tap} {
        $input disconnect
        $input connect $tap
      }
      continue
    }
    dict set expected $buffer $estimate
  }
  if {[dict size $expected] == 0} {
    break
  }
  estimate_parasitics -placement
  set core_mean [register_mean clk_core]
  dict for {buffer estimate} $expected {
    dict set sram_buffers $buffer [expr {[dict get $sram_buffers $buffer] + [rise_arrival [$buffer getName]/X] - $estimate}]
  }
}

# delay again the branches that the re-hang left early
# In the first tree of the present RTL the re-hang left ring A's even bank 0.837 ns ahead.
pad_early_srams
unpad_late_srams

# move the port buffer under its port and hang it level with the register clock registers
set axil_taps [tree_nets $axil_root]
lappend axil_taps [list $axil_root [$divider_gate findITerm GCLK] [rise_arrival [$divider_gate getName]/GCLK]]
set port_box [[lindex [[$block findBTerm axil_aclk] getBPins] 0] getBBox]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {min([$port_box yMin], [[$block getCoreArea] yMax] - 10 * $dbu)}]
$port_buffer setPlacementStatus PLACED
hang_on_tree [$port_buffer findITerm A] $axil_taps $::env(TAP_BUFFER_DELAY) $axil_mean

# legalize the new buffers
detailed_placement
estimate_parasitics -placement

# report the hung clocks against the register means
set core_mean [register_mean clk_core]
set axil_mean [register_mean clk_axil]
dict for {inst pins} $sram_clock_pins {
  foreach iterm $pins {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %-50s arrival %.3f ns, %.3f ns ahead of the core register mean" $name [rise_arrival $name] \
      [expr {$core_mean - [rise_arrival $name]}]]
  }
}
puts [format "cts: axil_aclk buffer output arrival %.3f ns, register clock mean %.3f ns" \
  [rise_arrival [$port_buffer getName]/X] $axil_mean]

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints flow/sdc/ilion_sed_func.sdc
propagate_clocks
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold at both corners
# Setup repair is bounded by passes: the remaining setup misses lie in deep logic that sizing alone
# does not close, and an unbounded search ran for hours without moving the worst slack. Gates are
# not copied, since a copied clock gate leaves its registers without a clock.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
  -max_passes $::env(CTS_REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning -verbose
# The freed wires are buffered by the global route stage's repair, on routed parasitics. A repair of
# the whole design took over ten minutes in the placement stage.
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legalize
detailed_placement
check_placement -verbose
global_connect
check_clocked "after repair"

# uncross the tree again where legalization and repair joined channels
for {set round 1} {$round <= 3} {incr round} {
  set crossing [crossing_buffers]
  puts "cts: after repair, round $round, [llength $crossing] clock loads fed across a macro"
  if {[llength $crossing] == 0} {
    break
  }
  foreach iterm $crossing {
    set net [$iterm getNet]
    puts "cts:   [[$iterm getInst] getName] at [lrange [$iterm getAvgXY] 1 2] on [$net getName], load channels [load_channels $net]"
  }
  uncross $crossing
  detailed_placement
}
if {[llength $crossing] > 0} {
  error "cts: [llength $crossing] clock loads still fed across a macro"
}

# clock tree and timing figures
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast >> $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_fast.txt
set summary [open $reports/cts_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %8.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
puts [exec cat $reports/cts_timing.txt]
report_design_area

write_db $results/8_cts.odb
