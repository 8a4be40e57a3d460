source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/route.odb
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}

# SWAPS
set channel [open $result_dir/eco_swaps.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  # Split, not read as a list, since instance names hold escaped brackets.
  set fields [split $line " "]
  set name [lindex $fields 0]
  set master_name [lindex $fields 1]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap '$line' names no instance or master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco swap '$line' changes the footprint of [$old getName]"
  }
  $inst swapMaster $master
  incr swapped
}

# Every net that had wires after routing must still have them.
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL"} {
    error "[$net getName] lost its wires"
  }
}
puts "eco: $swapped cells swapped, every routed net keeps its wires"
write_db $result_dir/eco_swapped.odb
