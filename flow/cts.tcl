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

# MACRO CLOCK PINS
# The tree builder puts macros and clock gates on a tree of their own and
# balances it badly against the registers: SRAMs came out well ahead of the
# flops beside them, and at the top the registers 260 ps behind the gated
# flops. So the macros come off the clock net here, the gates are built as
# plain sinks, and both are placed in the tree by the steps below.
set root_nets {}
set macro_clock_pins {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $port]] getNet]
    lappend root_nets $root
    foreach iterm [$root getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_clock_pins $root $iterm
      }
    }
  }
}
dict for {root iterms} $macro_clock_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# CLOCK TREE
# With the FF Liberty loaded the tree builder finds no layout for its dummy
# load cells (CTS-0118), so the tree is balanced without them.
set buffer $::env(CTS_BUFFER)
set buffer_master [[ord::get_db] findMaster $buffer]
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -no_insertion_delay
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Arrival of the clock at a pin, slow corner. The timer's pin is looked up
# once by name and kept, since the lookup dominates the run time.
proc arrival {iterm} {
  global timer_pins
  if {![info exists timer_pins($iterm)]} {
    set timer_pins($iterm) [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [get_property $timer_pins($iterm) arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

# Adds a clock buffer at a place, fed from a net; returns the net it drives.
proc add_clock_buffer {name input x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [lindex [input_pins $inst] 0] connect $input
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Moves a sink onto a net, and removes the tree buffers that it leaves with
# no load.
proc move_sink {iterm net} {
  global block
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[$old getFirstOutput] getInst]
    set upper [[lindex [input_pins $driver] 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upper
  }
}

# Register clock pins below a gate's output, through its own buffers.
proc gated_registers {gate} {
  set found {}
  set frontier [output_nets [$gate getInst]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $iterm
        } else {
          lappend frontier {*}[output_nets $inst]
        }
      }
    }
  }
  return $found
}

# A bank's own tree, from the clock tree paths of its Liberty view. The mean
# of its earliest and latest register stands for its mean arrival.
proc block_insertion {master} {
  set view $::env(BANK_DIR)/views/${master}_SS.lib
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view is not in ps"
  }
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> earliest] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latest]} {
    error "$view gives no clock tree path"
  }
  return [expr {($earliest + $latest) / 2.0}]
}

# On the way up from the leaf driver nearest a pin, the branch (input pin of
# a tree buffer) whose arrival plus one buffer delay comes closest to the
# target.
proc feeding_branch {iterm target leaves} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest_distance Inf
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set branch [lindex [input_pins [$nearest getInst]] 0]
  set buffer_delay [expr {[arrival $nearest] - [arrival $branch]}]
  set best_error Inf
  while {1} {
    set error [expr {abs([arrival $branch] + $buffer_delay - $target)}]
    if {$error < $best_error} {
      set best $branch
      set best_error $error
    }
    set driver [[$branch getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set branch [lindex [input_pins [$driver getInst]] 0]
  }
  return $best
}

# SINKS AND TARGETS
# The walk down each clock's tree goes through cells with a single input. A
# leaf drives register clock pins, and a gate is a register whose output
# carries a clock. A sink's target is the mean arrival of the clock's
# registers less its own insertion delay: the registers below a gate, or a
# bank's tree.
set targets {}
set root_registers {}
set gate_registers {}
set sink_root {}
set sram_sinks {}
set early_sinks {}
foreach root $root_nets {
  set leaves {}
  set registers {}
  set gates {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [output_nets $inst]
      if {[[$inst getMaster] isSequential]} {
        set drives_registers 1
        if {[llength $outputs] && [[lindex $outputs 0] getSigType] eq "CLOCK"} {
          lappend gates $iterm
        } else {
          lappend registers $iterm
        }
      } elseif {[llength [input_pins $inst]] == 1 && [llength $outputs] == 1} {
        lappend frontier [lindex $outputs 0]
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }

  set register_mean [mean_arrival $registers]
  dict set root_registers $root $registers
  foreach gate $gates {
    dict set gate_registers $gate [gated_registers $gate]
    set subtree [expr {[mean_arrival [dict get $gate_registers $gate]] - [arrival $gate]}]
    dict set targets $gate [expr {$register_mean - $subtree}]
    dict set sink_root $gate $root
    dict lappend early_sinks $root $gate
  }
  if {[dict exists $macro_clock_pins $root]} {
    foreach iterm [dict get $macro_clock_pins $root] {
      dict set sink_root $iterm $root
      set master [[$iterm getInst] getMaster]
      if {[string match fakeram* [$master getName]]} {
        dict set targets $iterm $register_mean
        lappend sram_sinks $iterm [feeding_branch $iterm $register_mean $leaves]
      } else {
        dict set targets $iterm [expr {$register_mean - [block_insertion [$master getName]]}]
        dict lappend early_sinks $root $iterm
      }
    }
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, at the branch it hangs from, so that
# the tree net takes no long stub, and the SRAM's 25 fF pin slows no leaf.
set index 0
foreach {iterm branch} $sram_sinks {
  lassign [$branch getAvgXY] found branch_x branch_y
  move_sink $iterm [add_clock_buffer sram_clock_$index [$branch getNet] $branch_x $branch_y]
  incr index
}

# EARLY TREE
# Clock gates and banks need their clock one subtree earlier than the
# registers. Taps on the upper nets of the register tree slowed all of it
# by 140 ps, so they get a net of their own, fed at the trunk where the
# register tree starts to branch, and buffered along its wires. A second run
# of the tree builder on that net stops in its characterization (CTS-0065).
set trunks {}
dict for {root sinks} $early_sinks {
  set trunk $root
  while {1} {
    set loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$inst getMaster] isSequential] || [llength [input_pins $inst]] != 1} {
      break
    }
    set trunk [lindex [output_nets $inst] 0]
  }
  lassign [[$trunk getFirstOutput] getAvgXY] found trunk_x trunk_y
  set tree_loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set early_net [add_clock_buffer early_[$root getName] $trunk $trunk_x $trunk_y]
  foreach iterm $sinks {
    move_sink $iterm $early_net
  }
  dict set trunks $root [list $trunk $tree_loads $trunk_x $trunk_y]
}
if {[dict size $trunks]} {
  estimate_parasitics -placement
  repair_clock_nets
}

# Sinks far from the trunk can still come late. The register tree then
# starts later by as much, through a chain of buffers at the trunk, and
# every target of that clock moves with the registers' mean.
dict for {root sinks} $early_sinks {
  estimate_parasitics -placement
  set lateness 0.0
  foreach iterm $sinks {
    set lateness [expr {max($lateness, [arrival $iterm] - [dict get $targets $iterm])}]
  }
  set registers [dict get $root_registers $root]
  set start_mean [mean_arrival $registers]
  lassign [dict get $trunks $root] chain_end tree_loads trunk_x trunk_y
  set chain 0
  while {$lateness > 15.0 && [mean_arrival $registers] - $start_mean < $lateness && $chain < 30} {
    set chain_end [add_clock_buffer clock_delay_$index $chain_end $trunk_x $trunk_y]
    incr index
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $chain_end
    }
    estimate_parasitics -placement
    incr chain
  }
  set shift [expr {[mean_arrival $registers] - $start_mean}]
  dict for {iterm target} $targets {
    if {[dict get $sink_root $iterm] eq $root} {
      dict set targets $iterm [expr {$target + $shift}]
    }
  }
}

# Each sink that still comes early takes a chain of buffers of its own. A
# gate is judged by the registers below it, since its own clock pin moves
# with the slew of the early net.
set padding [dict size $early_sinks]
for {set round 0} {$padding && $round < 20} {incr round} {
  estimate_parasitics -placement
  set padding 0
  dict for {root sinks} $early_sinks {
    set register_mean [mean_arrival [dict get $root_registers $root]]
    foreach iterm $sinks {
      if {[dict exists $gate_registers $iterm]} {
        set early [expr {$register_mean - [mean_arrival [dict get $gate_registers $iterm]]}]
      } else {
        set early [expr {[dict get $targets $iterm] - [arrival $iterm]}]
      }
      if {$early > 15.0} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        move_sink $iterm [add_clock_buffer clock_delay_$index [$iterm getNet] $pin_x $pin_y]
        incr index
        incr padding
      }
    }
  }
}
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# A level's own step between the tree and the repair, named by its settings.
if {[info exists ::env(POST_TREE_TCL)]} {
  source $::env(POST_TREE_TCL)
  estimate_parasitics -placement
}

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose

write_db $result_dir/cts.odb

# REPORTS
estimate_parasitics -placement
set summary [open $result_dir/reports/cts_summary.rpt w]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/cts_hold_$corner.rpt
  report_clock_skew -scenes $corner > $result_dir/reports/cts_clock_$corner.rpt
  report_clock_latency -scenes $corner >> $result_dir/reports/cts_clock_$corner.rpt
  set scene [sta::find_scene $corner]
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
dict for {iterm target} $targets {
  puts $summary [format "%s/%s arrival %.1f ps, target %.1f ps (SS)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [arrival $iterm] $target]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/cts_electrical.rpt
tee -append -quiet -file $result_dir/reports/cts_summary.rpt report_design_area
