# Floorplan

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source [file dirname [info script]]/setup.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc flow/sdc/ilion_sed_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# drop the buffers that ABC left between gates
set synthesis_buffers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"] {
  if {[string match "_*" [lindex [split [get_full_name $cell] /] end]]} {
    lappend synthesis_buffers $cell
  }
}
puts "floorplan: removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

# synthesized cells by unit, without the ABC buffers
report_units $reports/synth_cells_by_unit.txt

# outline
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um"

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# site grid of the core
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
proc snap_x {x} {
  return [expr {$::core_x0 + int(floor(double($x - $::core_x0) / $::site_width)) * $::site_width}]
}
proc snap_y {y} {
  return [expr {$::core_y0 + int(ceil(double($y - $::core_y0) / $::row_height)) * $::row_height}]
}

# south-west keep-out, a third of each adjoining die edge
set fraction $::env(KEEPOUT_FRACTION)
set keepout_x [snap_x [um [expr {$die_width * $fraction}]]]
set keepout_y [snap_y [um [expr {$die_height * $fraction}]]]
set blockage [odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
  }
}
puts [format "floorplan: keep-out 0 0 %.2f %.2f um on every routing layer" \
  [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}]]

# Remove the rows under the keep-out and the first row above it. That row's lower rail would lie on
# the keep-out's edge, where the grid trims it, and leave the row's cells without a supply.
# The cut rows start a clearance east of the keep-out, because a cell's well and implant reach
# 0.24 um past its outline, and flush rows put them into the keep-out (run routed-third).
set row_x [expr {$keepout_x + int(ceil(double([um $::env(KEEPOUT_CLEARANCE)]) / $site_width)) * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_y || [$box xMin] >= $keepout_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set sites [expr {($x_end - $row_x) / $site_width}]
  odb::dbRow_create $block $name $site $row_x $origin_y $orient HORIZONTAL $sites $site_width
}

# find macros by their master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set track_srams [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set fifo_srams [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set table_srams [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $track_srams] != 4 || [llength $fifo_srams] != 2 || [llength $table_srams] != 1} {
  error "floorplan: expected 4 track, 2 FIFO and 1 table SRAM, found [llength $track_srams], [llength $fifo_srams], [llength $table_srams]"
}

# place one macro at a lower-left corner
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-45s %-2s at %9.2f %9.2f" [$inst getName] $orientation \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# east column, bottom to top: FIFO pair, ring A pair, ring B pair
set track_master [[lindex $track_srams 0] getMaster]
set fifo_master [[lindex $fifo_srams 0] getMaster]
set track_width [$track_master getWidth]
set track_height [$track_master getHeight]
set fifo_width [$fifo_master getWidth]
set fifo_height [$fifo_master getHeight]
set track_channel [um $::env(TRACK_CHANNEL)]
set fifo_channel [um $::env(FIFO_CHANNEL)]
set column [expr {2 * $fifo_height + $fifo_channel + 4 * $track_height + 2 * $track_channel}]
if {$::env(TRACK_STACK)} {
  # The ring A and ring B pairs stand one above the other with only their halos between them, which
  # brings the two track channel mouths to about 540 um apart, and the free height is split between
  # the ends of the column.
  set between [expr {2 * [um $::env(MACRO_HALO)]}]
  set gap [expr {($core_y1 - $core_y0 - $column - $between) / 2}]
} else {
  # the three pairs spread evenly over the core height
  set gap [expr {($core_y1 - $core_y0 - $column) / 3}]
  set between $gap
}
if {$gap < 2 * [um $::env(MACRO_HALO)]} {
  error "floorplan: the east column leaves [expr {double($gap) / $dbu}] um between pairs"
}

# facing pair, lower macro mirrored with pins up and upper macro unrotated with pins down
proc put_pair {lower upper x y height channel} {
  put_macro $lower $x $y MX
  put_macro $upper $x [snap_y [expr {$y + $height + $channel}]] R0
  return [expr {[snap_y [expr {$y + $height + $channel}]] + $height}]
}
set fifo_x [snap_x [expr {$core_x1 - $fifo_width}]]
set track_x [snap_x [expr {$core_x1 - $track_width}]]
set top [put_pair {*}$fifo_srams $fifo_x $core_y0 $fifo_height $fifo_channel]
set ring_a_y [snap_y [expr {$top + $gap}]]
set top [put_pair {*}[lrange $track_srams 0 1] $track_x $ring_a_y $track_height $track_channel]
set ring_b_y [snap_y [expr {$top + $between}]]
set top [put_pair {*}[lrange $track_srams 2 3] $track_x $ring_b_y $track_height $track_channel]
if {$top > $core_y1} {
  error "floorplan: the east column ends above the core"
}

# Block placement in the gaps between the east pairs and above the top pair. Cells placed there
# pull nets across the macros, which block Metal1 to Metal4, and overflowed global routing.
set gap_x [expr {$track_x - [um $::env(MACRO_HALO)]}]
set gap_bottoms [list [expr {$core_y0 + 2 * $fifo_height + $fifo_channel}] [expr {$ring_a_y + 2 * $track_height + $track_channel}] $top]
set gap_tops [list $ring_a_y $ring_b_y $core_y1]
foreach bottom $gap_bottoms gap_top $gap_tops {
  set y0 [expr {$bottom + [um $::env(MACRO_HALO)]}]
  set y1 [expr {$gap_top == $core_y1 ? $core_y1 : $gap_top - [um $::env(MACRO_HALO)]}]
  if {$y1 > $y0} {
    odb::dbBlockage_create $block $gap_x $y0 $core_x1 $y1
    puts [format "floorplan: placement blockage between pairs %.2f %.2f %.2f %.2f um" \
      [expr {double($gap_x) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($core_x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# Thin out placement in each channel and at its west mouth. Logic crowding the mouth of ring A's
# channel overflowed global routing by one track on a few hundred edges. Thinned at the mouth alone,
# the channel filled to 62% beyond it at a placement density of 0.70, and global routing overflowed
# there and over the ring A macros.
set mouth_bottoms [list [expr {$core_y0 + $fifo_height}] [expr {$ring_a_y + $track_height}] [expr {$ring_b_y + $track_height}]]
set mouth_heights [list $fifo_channel $track_channel $track_channel]
foreach bottom $mouth_bottoms height $mouth_heights {
  set x0 [expr {$track_x - [um $::env(MACRO_HALO)] - [um $::env(MOUTH_DEPTH)]}]
  set x1 $core_x1
  set mouth [odb::dbBlockage_create $block $x0 $bottom $x1 [expr {$bottom + $height}]]
  $mouth setMaxDensity $::env(MOUTH_DENSITY)
  puts [format "floorplan: placement at most %d%% in channel %.2f %.2f %.2f %.2f um" $::env(MOUTH_DENSITY) \
    [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($bottom + $height) / $dbu}]]
}

# size table on the south edge, east of the keep-out, pins facing north
set table_x [snap_x [expr {$keepout_x + [um $::env(MACRO_HALO)] + $site_width - 1}]]
put_macro [lindex $table_srams 0] $table_x $core_y0 MX

# rows stop a halo short of every macro
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins by edge
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set fifo_channel_y0 [expr {$core_y0 + $fifo_height}]
set fifo_channel_y1 [expr {$core_y0 + $fifo_height + $fifo_channel}]
set table_x1 [expr {$table_x + [[[lindex $table_srams 0] getMaster] getWidth]}]
set south_x0 [expr {$table_x1 + [um $halo]}]
set south_x1 [expr {$fifo_x - [um $halo]}]
set north_x0 [um [expr {$die_width / 4.0}]]
set north_x1 [expr {$track_x - [um $halo]}]
set_io_pin_constraint -pin_names [port_names smp_*] \
  -region left:[microns $keepout_y]-[microns [expr {$core_y1 - [um $halo]}]]
set_io_pin_constraint -pin_names [port_names evt_*] \
  -region right:[microns $fifo_channel_y0]-[microns $fifo_channel_y1]
set_io_pin_constraint -pin_names [concat [port_names s_axil_*] clk_core axil_aclk] \
  -region top:[microns $north_x0]-[microns $north_x1]
set_io_pin_constraint -pin_names [concat [port_names rst_*] [port_names scan_*]] \
  -region bottom:[microns $south_x0]-[microns $south_x1]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# floorplan figures
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_area [expr {[microns $keepout_x] * [microns $keepout_y]}]
set free_area [expr {double($core_width) * $core_height - ($keepout_area - $margin * ([microns $keepout_x] + [microns $keepout_y]) + $margin * $margin)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $free_area [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

write_db $results/2_floorplan.odb
