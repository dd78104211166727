# Clock tree bad case
# expect: clk_core register arrivals spread

# delay one core register's clock by two delay cells
set register [lindex [lmap inst [$block getInsts] {expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
set clock [$register findITerm CLK]
set net [$clock getNet]
$clock disconnect
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
foreach index {0 1} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_clock_$index]
  set output [odb::dbNet_create $block late_clock_${index}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  set net $output
}
$clock connect $net
