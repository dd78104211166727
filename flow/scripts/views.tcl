# Hand-off views

fconfigure stdout -buffering line
set corner $::env(VIEW_CORNER)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views
set_thread_count $::env(NUM_CORES)

# this corner's libraries alone
# With both corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $final/ilion_sed.odb
puts "views: $corner corner"

# set the kit's via resistances on the technology
# An estimate's RC settings can leave their own via values in the database, and the platform's are a
# tenth of the technology LEF's.
set tech [ord::get_db_tech]
set cut_layer ""
foreach line [split [exec cat $::env(TECH_LEF)] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set cut_layer ""
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer $layer
    }
  } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $cut_layer setResistance $ohms
    puts "views: [$cut_layer getName] $ohms ohm per cut"
    set cut_layer ""
  }
}

# extract and scale the capacitance to this corner's RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ilion_sed_nominal_$corner.spef
set scale $::env(RC_SCALE_[string toupper $corner])
set spef [open $views/ilion_sed_$corner.spef w]
puts -nonewline $spef [regsub {\*C_UNIT 1 PF} [exec cat $views/ilion_sed_nominal_$corner.spef] "*C_UNIT $scale PF"]
close $spef
file delete $views/ilion_sed_nominal_$corner.spef
read_spef $views/ilion_sed_$corner.spef
puts "views: wrote ilion_sed_$corner.spef, capacitance scaled by $scale"

# model constraints from the functional ones
# The top drives every input with a cell of its own, so a driving cell here would be counted twice,
# on the clock port into every arc. A timing model has arcs only for registers of a clock that
# enters at a port, so clk_core is left to run through the divider's gate in place of clk_axil, the
# register ports are timed against it, and axil_aclk is left to the arc written below.
set text [exec cat flow/sdc/ilion_sed_func.sdc]
set edits {
  {\nset_driving_cell [^\n]*} {}
  {\ncreate_generated_clock -name clk_axil [^\n]*} {}
  {\ncreate_generated_clock -name axil_aclk [^\n]*} {}
  {\nset_output_delay [^\n]*\[get_ports axil_aclk\]} {}
  {-clock axil_aclk} {-clock clk_core}
}
foreach {pattern replacement} $edits {
  if {[regsub -all -- $pattern $text $replacement text] == 0} {
    error "views: the functional constraints no longer contain '$pattern'"
  }
}
set constraints [open $views/ilion_sed_model_$corner.sdc w]
puts $constraints $text
close $constraints
set ::clock_tree_built 1
read_sdc $views/ilion_sed_model_$corner.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model
set library $views/ilion_sed_$corner.lib
write_timing_model -library_name ilion_sed_$corner -cell_name ilion_sed $library
puts "views: wrote ilion_sed_$corner.lib"

# forwarded register clock
# The model gives axil_aclk as an output launched by either edge of clk_core, with each edge's delay and
# the other edge's as negative numbers. It is a clock through the divider's gate, so the two edges'
# own delays become one combinational arc from clk_core, and a generated clock halves it.
set text [exec cat $library]
set pattern {\n    pin\("axil_aclk"\) \{\n      direction : output;\n      capacitance : [0-9.]+?;\n.*?\n    \}\n}
if {![regexp $pattern $text block]} {
  error "views: the model has no axil_aclk pin"
}
set tables {}
foreach {edge kept} {rising rise falling fall} {
  if {![regexp "timing_type : ${edge}_edge;\n(.*?\n)      \}" $block -> arc]} {
    error "views: the model's axil_aclk has no arc from the $edge edge of clk_core"
  }
  foreach table [list cell_$kept ${kept}_transition] {
    if {![regexp "        $table\\(template_1\\) \\{\n.*?\n        \\}\n" $arc group]} {
      error "views: the model's axil_aclk has no $table from the $edge edge"
    }
    append tables $group
  }
}
regexp {capacitance : [0-9.]+;} $block capacitance
set arc "\n    pin(\"axil_aclk\") {\n      direction : output;\n      $capacitance\n      timing() {\n"
append arc "        related_pin : \"clk_core\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
append arc "$tables      }\n    }\n"
append arc "    generated_clock(axil_aclk) {\n      clock_pin : \"axil_aclk\";\n      master_pin : \"clk_core\";\n      divided_by : 2;\n    }\n"
set text [string map [list $block $arc] $text]
set model [open $library w]
puts $model $text
close $model
regexp {cell_rise\(template_1\) \{\n\s*index_1\("[^"]*"\);\n\s*values\("([0-9.]+),} $tables -> rise
regexp {cell_fall\(template_1\) \{\n\s*index_1\("[^"]*"\);\n\s*values\("([0-9.]+),} $tables -> fall
puts "views: axil_aclk follows clk_core by $rise ns rising and $fall ns falling at no load"

# corner-free views, once
if {$corner eq "slow"} {
  source flow/scripts/abstract.tcl
  file copy -force $final/ilion_sed.v $final/ilion_sed.gds $views
  puts "views: copied the netlist and the GDS"
}
