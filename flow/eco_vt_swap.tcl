# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The last change to a routed level: named cells take the same cell in
# another threshold flavour (VT_SWAPS, a list of INSTANCE:MASTER). The
# flavours of an ASAP7 cell share their outline and pin shapes, so every
# wire stays as routed and only the GDS changes. Each swap is checked for
# that before it is made, and the stage fails on any other kind of change.
set result_dir $::env(RESULT_DIR)
read_db $result_dir/fix.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc flavourless {name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base]} {
    error "$name is no cell of the kit's threshold flavours"
  }
  return $base
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

set summary [open $result_dir/reports/vt_swap.rpt w]
set swaps 0
foreach entry $::env(VT_SWAPS) {
  lassign [split $entry :] name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "VT_SWAPS names $name, which the database does not hold"
  }
  set old [$inst getMaster]
  set new [$db findMaster $master_name]
  if {$new eq "NULL"} {
    error "VT_SWAPS names $master_name, which no library holds"
  }
  if {[flavourless [$old getName]] ne [flavourless $master_name]} {
    error "$name: [$old getName] and $master_name are not one cell in two flavours"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [pin_shapes $old] ne [pin_shapes $new]} {
    error "$name: [$old getName] and $master_name differ in outline or pin shapes"
  }
  if {![$inst swapMaster $new]} {
    error "$name: swapMaster to $master_name failed"
  }
  puts $summary "$name: [$old getName] to $master_name"
  incr swaps
}
puts $summary "$swaps cells swapped, every wire kept"
close $summary
write_db $result_dir/swap.odb
