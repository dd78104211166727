# Sample valid pin moved to the north edge
# expect: port smp_valid is on the north edge

set block [ord::get_db_block]
set port [$block findBTerm smp_valid]
odb::dbBPin_destroy [lindex [$port getBPins] 0]

# put a new pin shape in the middle of the north edge
set die [$block getDieArea]
set x [expr {[$die xMin] + [$die dx] / 2}]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[$block getTech] findLayer Metal2] $x [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]
$pin setPlacementStatus PLACED
