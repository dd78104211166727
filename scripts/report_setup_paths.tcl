# Setup paths by unit

fconfigure stdout -buffering line
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting PATHS_ODB build/flow/final/ilion_sed.odb]
set parasitics [setting PATHS_PARASITICS build/flow/final/ilion_sed_slow.spef]
set clock_tree [setting PATHS_CLOCK_TREE 1]
set pairs_file [setting PATHS_PAIRS ""]
set out [setting PATHS_OUT build/paths]
set worst_count [setting PATHS_WORST 50]
file mkdir $out
set_thread_count $::env(NUM_CORES)

# read the slow corner alone
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "paths: $database at the slow corner"

# load parasitics before the constraints
# The SDC times the ports from the register nearest the mean clock arrival, which it picks while
# reading, so the wires must already be there, as in sign-off.
if {$parasitics in {placement global_routing}} {
  source flow/scripts/wire_rc.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -$parasitics
  puts "paths: parasitics estimated from $parasitics"
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
  puts "paths: parasitics from $parasitics"
} else {
  error "paths: no SPEF file $parasitics, and not placement or global_routing"
}

# read the functional constraints
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/ilion_sed_func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  puts "paths: clocks propagated"
} else {
  puts "paths: clocks ideal"
}

# check recovery and gated clocks, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# name the unit and register group of a path's start or end
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set names [split [owner $pin] ./]
  return [expr {[llength $names] > 1 ? [lindex $names 0] : "top"}]
}
proc register_group {pin} {
  regsub {\$_.*$} [owner $pin] {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}
proc register_family {pin} {
  regsub -all {\[\d+\]} [register_group $pin] {[*]} name
  return $name
}

# locate a pin's instance or port by its centre, in um
proc place {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {from to} {
  lassign [place $from] x1 y1
  lassign [place $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# find the clock arrival at the register behind a start pin
proc launch_latency {start} {
  if {!$::clock_tree || [$start is_top_level_port]} {
    return 0.0
  }
  foreach vertex [$start vertices] {
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] eq "Reg Clk to Q"} {
        $iterator finish
        return [get_property [$edge from_pin] arrival_max_rise]
      }
    }
    $iterator finish
  }
  return 0.0
}

# split one path into logic and wire
# Each cell arc joins two pins of one instance and each net arc two instances. Pin properties must
# wait until the path ends are read, because a property query can update the search under them.
proc breakdown {end} {
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set finish [[lindex $points end] pin]
  set wire 0.0
  set logic 0.0
  set repeaters 0.0
  set levels 0
  set buffers 0
  set added 0
  set length 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set from [$previous pin]
    set to [$point pin]
    set delay [expr {([$point arrival] - [$previous arrival]) * 1e9}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
      set logic [expr {$logic + $delay}]
      incr levels
      set cell [[$to instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        incr buffers
        set repeaters [expr {$repeaters + $delay}]
        # Synthesis names its cells _N_. Every other repeater was added by placement or repair.
        if {![string match _* [lindex [split [get_full_name [$to instance]] ./] end]]} {
          incr added
        }
      }
    } else {
      set wire [expr {$wire + $delay}]
      set length [expr {$length + [distance $from $to]}]
    }
    set previous $point
  }
  set clock [get_property $end startpoint_clock]
  set period 0.0
  set rise 0.0
  if {$clock ne "NULL" && $clock ne ""} {
    set period [expr {[$clock period] * 1e9}]
    set rise [expr {[$clock time rise] * 1e9}]
  }
  return [dict create slack [expr {[$end slack] * 1e9}] start $start finish $finish \
    first [expr {[[lindex $points 0] arrival] * 1e9}] ending [expr {[$end data_arrival_time] * 1e9}] \
    period $period rise $rise logic $logic repeaters $repeaters wire $wire capture [expr {[$end target_clk_delay] * 1e9}] \
    levels $levels buffers $buffers added $added distance [distance $start $finish] length $length]
}

# add the launch clock to a path
# The launch register's clock-to-output delay counts as logic. The launch edge is the last one
# before the first arrival less the clock latency.
proc add_launch {path} {
  set launch [launch_latency [dict get $path start]]
  set first [dict get $path first]
  set edge 0.0
  if {[dict get $path period] > 0} {
    set rise [dict get $path rise]
    set period [dict get $path period]
    set edge [expr {$rise + floor(($first - $launch - $rise) / $period) * $period}]
  }
  dict set path launch $launch
  dict set path skew [expr {[dict get $path capture] - $launch}]
  dict set path arrival [expr {[dict get $path ending] - $edge}]
  dict set path logic [expr {[dict get $path logic] + $first - $edge - $launch}]
  return $path
}

proc path_row {index path} {
  return [format "%3d %8.3f %7.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %4d %4d %4d %6.0f %6.0f  %s -> %s" $index \
    [dict get $path slack] [dict get $path arrival] [dict get $path logic] [dict get $path repeaters] [dict get $path wire] \
    [dict get $path launch] [dict get $path capture] [dict get $path skew] [dict get $path levels] \
    [dict get $path buffers] [dict get $path added] [dict get $path distance] [dict get $path length] \
    [owner [dict get $path start]] [owner [dict get $path finish]]]
}
set path_header [format "%3s %8s %7s %6s %6s %6s %6s %6s %6s %4s %4s %4s %6s %6s  %s" # slack arrival logic repeat wire \
  launch capture skew levels bufs add dist length "start -> end"]

# time the pairs of another database
# A search with -from and -to leaves filtered arrivals behind, so the launch clocks are read after
# an unfiltered search.
if {$pairs_file ne ""} {
  set pairs [open $pairs_file]
  set rows {}
  set missing 0
  while {[gets $pairs line] >= 0} {
    lassign [split $line \t] index start_name finish_name reference
    set start [sta::find_pin $start_name]
    if {$start eq "NULL"} {
      set start [sta::find_instance $start_name]
    }
    set finish [sta::find_pin $finish_name]
    set ends {}
    if {$start ne "NULL" && $finish ne "NULL"} {
      set ends [find_timing_paths -from $start -to $finish -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend rows [list $index {} $start_name $finish_name $reference]
      incr missing
      continue
    }
    lappend rows [list $index [breakdown [lindex $ends 0]] $start_name $finish_name $reference]
  }
  close $pairs
  find_timing_paths -path_delay max -group_path_count 1
  set table [open $out/pairs_timed.txt w]
  puts $table "$path_header  reference"
  foreach row $rows {
    lassign $row index path start_name finish_name reference
    if {$path eq ""} {
      puts $table [format "%3d %8s  %s -> %s  reference %s" $index missing $start_name $finish_name $reference]
    } else {
      puts $table "[path_row $index [add_launch $path]]  $reference"
    }
  }
  close $table
  puts "paths: pairs timed into $out/pairs_timed.txt, $missing not found or not constrained"
  exit
}

# find every failing setup endpoint, worst first
# The timer's own summary goes first, since it updates the search and leaves older path ends dangling.
report_worst_slack -max
report_tns
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set total 0.0
foreach end $ends {
  set total [expr {$total + [$end slack] * 1e9}]
}
set summary [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
  [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : 0.0}] $total [llength $ends]]
puts "paths: $summary"

# break down every failing path and sum by unit and register group pairs
set endpoints [open $out/endpoints.tsv w]
set units [dict create]
set registers [dict create]
set families [dict create]
set paths [lmap end $ends { breakdown $end }]
set paths [lmap path $paths { add_launch $path }]
foreach path $paths {
  set start [dict get $path start]
  set finish [dict get $path finish]
  puts $endpoints [join [list [format %.4f [dict get $path slack]] [unit $start] [unit $finish] \
    [get_full_name $start] [get_full_name $finish] [format %.4f [dict get $path logic]] \
    [format %.4f [dict get $path repeaters]] [format %.4f [dict get $path wire]] [format %.4f [dict get $path skew]] [dict get $path levels] \
    [format %.0f [dict get $path distance]]] \t]
  foreach {groups key} [list units [list [unit $start] [unit $finish]] \
    registers [list [register_group $start] [register_group $finish]] \
    families [list [register_family $start] [register_family $finish]]] {
    set slack [dict get $path slack]
    if {![dict exists [set $groups] $key]} {
      dict set $groups $key [dict create count 0 worst $slack tns 0.0 logic 0.0 repeaters 0.0 wire 0.0 skew 0.0 \
        levels 0 distance 0.0 own 0 own_max 0 distance_max 0.0]
    }
    dict with $groups $key {
      incr count
      set worst [expr {min($worst, $slack)}]
      set tns [expr {$tns + $slack}]
      set logic [expr {$logic + [dict get $path logic]}]
      set repeaters [expr {$repeaters + [dict get $path repeaters]}]
      set wire [expr {$wire + [dict get $path wire]}]
      set skew [expr {$skew + [dict get $path skew]}]
      incr levels [dict get $path levels]
      set path_own [expr {[dict get $path levels] - [dict get $path added]}]
      incr own $path_own
      set own_max [expr {max($own_max, $path_own)}]
      set distance [expr {$distance + [dict get $path distance]}]
      set distance_max [expr {max($distance_max, [dict get $path distance])}]
    }
  }
}
close $endpoints

# write the groups, largest TNS first, with the mean path of each
proc write_groups {groups file title limit} {
  set table [open $file w]
  puts $table $title
  puts $table "Means over the group's endpoints, except worst, TNS and the maxima. 'own' counts the levels less the repeaters that placement and repair added."
  puts $table [format "%-46s %-46s %6s %8s %10s %6s %6s %6s %6s %6s %6s %6s %6s %6s" start end count worst TNS logic repeat wire \
    skew levels own ownmax dist distmax]
  set order [lsort -real -index 1 [lmap key [dict keys $groups] { list $key [dict get $groups $key tns] }]]
  foreach entry [lrange $order 0 [expr {$limit - 1}]] {
    set key [lindex $entry 0]
    dict with groups $key {
      puts $table [format "%-46s %-46s %6d %8.3f %10.3f %6.2f %6.2f %6.2f %6.2f %6.1f %6.1f %6d %6.0f %6.0f" {*}$key $count $worst $tns \
        [expr {$logic / $count}] [expr {$repeaters / $count}] [expr {$wire / $count}] [expr {$skew / $count}] \
        [expr {double($levels) / $count}] [expr {double($own) / $count}] $own_max [expr {$distance / $count}] $distance_max]
    }
  }
  close $table
}
set title "$database, $parasitics: $summary"
write_groups $units $out/units.txt "$title\nUnit pairs. Ports count as 'port' and registers without a unit prefix as 'top'." 1000
write_groups $families $out/families.txt "$title\nRegister group pairs with every index as \[*\], the 40 largest by TNS" 40
write_groups $families $out/families_all.txt "$title\nRegister group pairs with every index as \[*\], all of them" [dict size $families]
write_groups $registers $out/registers.txt "$title\nRegister group pairs, the 60 largest by TNS" 60
puts "paths: [dict size $units] unit pairs, [dict size $families] family pairs, [dict size $registers] register group pairs"

# write the worst paths and the pairs to time elsewhere
set table [open $out/worst.txt w]
set pairs [open $out/pairs.tsv w]
puts $table "$title\nThe $worst_count worst endpoints. Times in ns, distance and length in um. Logic holds every cell arc, the launch clock-to-output and the buffers and inverters (repeat) included.\n$path_header"
set index 0
foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
  incr index
  puts $table [path_row $index $path]
  set start [dict get $path start]
  set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [owner $start]}]
  puts $pairs [join [list $index $start_name [get_full_name [dict get $path finish]] \
    [format %.3f [dict get $path slack]]] \t]
}
close $table
close $pairs
puts "paths: written to $out (units.txt, families.txt, families_all.txt, registers.txt, worst.txt, pairs.tsv, endpoints.tsv)"
