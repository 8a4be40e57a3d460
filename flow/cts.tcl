source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/place.odb

# CORNERS
# Setup is repaired at SS and hold at SS and FF together, so both corners are
# loaded into one session.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  set libraries [concat [kit_liberty $corner] [macro_liberty]]
  if {[info exists ::env(BANK_DIR)]} {
    lappend libraries $::env(BANK_DIR)/views/fmc_bank_$corner.lib
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

read_sdc_strict $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocks the
# SRAMs well ahead of the flops beside them. Take them off the clock net
# here and hang each on the register tree afterwards. A hardened bank stays
# on the tree, whose builder takes the bank's own insertion delay from its
# Liberty view.
set root_nets {}
set sram_clock_pins {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend root_nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        lappend sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# CLOCK TREE
# With the FF Liberty loaded the tree builder finds no layout for its dummy
# load cells (CTS-0118), so the tree is balanced without them.
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAMS ON THE REGISTER TREE
# A leaf is a tree net that drives register clock pins.
set leaves {}
set frontier $root_nets
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      set drives_registers 1
    } elseif {![$master isBlock]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, so that its 25 fF
# pin slows no leaf of the flops. That buffer is about one buffer delay
# slower than a leaf driver, so it is fed from the net one level above the
# nearest leaf driver, which brings the SRAM close to the flops' mean
# arrival.
set buffer_master [[ord::get_db] findMaster $buffer]
set report [open $result_dir/reports/cts_sram_clocks.rpt w]
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance Inf
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "no register leaf found for [[$iterm getInst] getName]"
  }
  for {set level 0} {$level < 2} {incr level} {
    foreach input [$nearest getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
    set upper [$parent getFirstOutput]
    if {$upper ne "NULL"} {
      set nearest [$upper getInst]
    }
  }

  set sram_buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  foreach buffer_pin [$sram_buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $parent
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $sram_net
    }
  }
  $iterm connect $sram_net
  $sram_buffer setLocation $pin_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  puts $report [format "%s %s %s %.1f um" [[$iterm getInst] getName] [$sram_buffer getName] [$parent getName] [expr {$nearest_distance / 1000.0}]]
  incr index
}
close $report
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

write_db $result_dir/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew > $result_dir/reports/cts_clock.rpt
report_clock_latency >> $result_dir/reports/cts_clock.rpt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/cts_electrical.rpt
report_wns > $result_dir/reports/cts_summary.rpt
report_tns >> $result_dir/reports/cts_summary.rpt
report_worst_slack -min >> $result_dir/reports/cts_summary.rpt
tee -append -quiet -file $result_dir/reports/cts_summary.rpt report_design_area
