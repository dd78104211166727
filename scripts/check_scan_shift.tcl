# Scan shift netlists

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# leave out cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* $name] || [string match *decap* $name]} {
      lappend physical $name
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr cells
  }
}
puts "scan shift: [$block getName] has $cells logic cells"

# write the reference netlist
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan shift: wrote $::env(SCAN_NETLIST)"

# break a copy in memory, then write the netlist to simulate
if {$::env(SCAN_CASE) ne ""} {
  puts "scan shift: applying $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
  write_verilog -remove_cells $physical $::env(SCAN_CASE_NETLIST)
  puts "scan shift: wrote $::env(SCAN_CASE_NETLIST)"
}
