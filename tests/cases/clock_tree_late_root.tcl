# Clock tree bad case
# expect: clk_core mean insertion delay

# put four delay cells between the clock port and its tree
set port_net [[$block findBTerm clk_core] getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set location [[lindex $loads 0] getInst]
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}
set net $port_net
foreach index {0 1 2 3} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_root_$index]
  set output [odb::dbNet_create $block late_root_${index}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}[$location getLocation]
  $cell setPlacementStatus PLACED
  set net $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
