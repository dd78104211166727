# Global placement

source [file dirname [info script]]/setup.tcl
read_db $results/4_grid.odb
read_sdc flow/sdc/ilion_sed_func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# put each SRAM read register against its read data pin
# Placed by the placer, up to 350 um from the pin, the register loaded six track SRAM read pins with
# 65 to 104 fF against the macro's 64 fF (run routed-third), and repair leaves a net that a macro
# drives. The registers' own outputs had 3.2 to 5.5 ns of slack there, against 0.76 ns on the
# read, so the wire goes after the register. Two rows take the registers, alternately, since a
# register is wider than the pin pitch. They stay fixed through global placement.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "global_place: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y [[lindex $loads 0] getInst]]
  }
  set box [$macro getBBox]
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y register
    set width [[$register getMaster] getWidth]
    set row [expr {$index % 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set register_y [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]
    } else {
      set register_y [expr {[$box yMax] + $halo + $row * $row_height}]
    }
    $register setLocation [expr {$x - $width / 2}] $register_y
    $register setPlacementStatus FIRM
    lappend read_registers $register
    incr index
  }
}
puts "global_place: [llength $read_registers] SRAM read registers placed against their pins"

# steer the ring merge's units into their regions (flow/scripts/regions.tcl)
if {$::env(MERGE_REGIONS)} {
  source [file dirname [info script]]/regions.tcl
  merge_regions::hide_blockages $block
  merge_regions::create $block

  # Keep timing-driven placement off the reset and scan enable nets, whose 12,600 and 13,100 loads
  # now lie in every region. Its virtual buffering stopped on the reset net with RSZ-2008 (wire step
  # options empty), and the unbuffered net read -730 ns and took the net weights, so the nets are
  # left untouched and their drivers untimed until placement repair buffers them as before.
  set wide_nets {}
  set wide_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 4000} {
      continue
    }
    lappend wide_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend wide_drivers [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  set_dont_touch $wide_nets
  if {[llength $wide_drivers] > 0} {
    set_disable_timing $wide_drivers
  }
  puts "global_place: [llength $wide_nets] nets of over 4,000 pins left out of timing-driven placement"
}

# spread the cells, weighting the critical nets
# With regions, the buffers of timing-driven placement stay virtual. Kept, the 16,000 buffers of its
# first pass would join no region and be placed outside every one.
set keep_buffers [expr {$::env(MERGE_REGIONS) ? 0.0 : 1.0}]
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow $keep_buffers

# The regions steer global placement only. Kept, they would make the detailed placer keep every
# cell outside a region out of it, and the resizer puts new buffers outside every region, so the
# repeaters of a bank's own paths would be pushed out of the bank.
if {$::env(MERGE_REGIONS)} {
  merge_regions::drop $block
  merge_regions::restore_blockages $block
  unset_dont_touch $wide_nets
  if {[llength $wide_drivers] > 0} {
    unset_disable_timing $wide_drivers
  }
}

# release the channel density limits
# The detailed placer takes a partial blockage for a hard one and moves every cell out of it. Over
# whole channels that left 1,000 SRAM read registers without a legal site (DPL-0036), so the limits
# serve global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# let the legalizer take the read registers
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# chains follow the placement
source [file dirname [info script]]/scan_stitch.tcl
global_connect

# placed timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/5_global_place.odb
