# CLOCK GATES ON THE REGISTER TREE
# cts.tcl feeds the clock gates from the early net, whose long wire buffers
# toward the banks scale between corners unlike the register tree. The fill
# gate's registers came 28 ps before the mean clock arrival at SS and 29 ps
# after it at FF, so the hold buffers that the rf_fill_data paths took at FF
# broke their setup at SS. A gate moves to the register tree when a branch
# of that tree lies near it and comes at the gate's target, and it then hangs
# from that branch through a buffer of its own.
set gate_branch_reach 40.0
set gate_branch_error 15.0
set gate_buffer_delay 25.0

# Input pins of the tree's buffers above a set of registers.
proc tree_branches {registers} {
  set found {}
  set seen {}
  set nets [lsort -unique [lmap iterm $registers {$iterm getNet}]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inputs [input_pins [$driver getInst]]
    if {[llength $inputs] != 1 || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set branch [lindex $inputs 0]
    if {[dict exists $seen $branch]} {
      continue
    }
    dict set seen $branch 1
    lappend found $branch
    lappend nets [$branch getNet]
  }
  return $found
}

estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_gates {}
dict for {root sinks} $early_sinks {
  set registers [dict get $root_registers $root]
  set register_mean [mean_arrival $registers]
  set branches [tree_branches $registers]
  foreach iterm $sinks {
    if {![dict exists $gate_registers $iterm]} {
      continue
    }
    set target [expr {$register_mean - ([mean_arrival [dict get $gate_registers $iterm]] - [arrival $iterm])}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_error $gate_branch_error
    foreach branch $branches {
      lassign [$branch getAvgXY] found branch_x branch_y
      if {abs($branch_x - $pin_x) + abs($branch_y - $pin_y) > $gate_branch_reach * $dbu} {
        continue
      }
      set error [expr {abs([arrival $branch] + $gate_buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $branch
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign [$best getAvgXY] found branch_x branch_y
    move_sink $iterm [add_clock_buffer gate_clock_$index [$best getNet] $branch_x $branch_y]
    incr index
    lappend moved_gates $iterm
  }
}
detailed_placement
estimate_parasitics -placement

# A moved gate whose registers still come early takes delay buffers at its pin.
for {set round 0} {$round < 10} {incr round} {
  set padded 0
  dict for {root sinks} $early_sinks {
    set register_mean [mean_arrival [dict get $root_registers $root]]
    foreach iterm $moved_gates {
      if {[dict get $sink_root $iterm] ne $root} {
        continue
      }
      if {$register_mean - [mean_arrival [dict get $gate_registers $iterm]] > 15.0} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        move_sink $iterm [add_clock_buffer clock_delay_$index [$iterm getNet] $pin_x $pin_y]
        incr index
        incr padded
      }
    }
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
  detailed_placement
}
estimate_parasitics -placement

dict for {root sinks} $early_sinks {
  set register_mean [mean_arrival [dict get $root_registers $root]]
  foreach iterm $sinks {
    if {[dict exists $gate_registers $iterm]} {
      puts [format "gate %s%s: registers at %.1f ps, register mean %.1f ps (SS)" [[$iterm getInst] getName] \
        [expr {$iterm in $moved_gates ? " (moved)" : ""}] [mean_arrival [dict get $gate_registers $iterm]] $register_mean]
    }
  }
}
puts "clock gates moved to the register tree: [llength $moved_gates]"

# LEAF SPLIT
# The tree builder left leaves on the merge's gated branches that span up to
# 171 um of the thin strip along the banks, and their far registers took
# 177 ps of clock slew and missed hold on their scan inputs. A leaf wider than
# the span below is cut at its median along its longer side until every part
# fits, and each new part gets a copy of the leaf's buffer on the same input.
# The split comes after the gates have moved: ahead of the moves, the repair
# that follows the tree crashed (signal 11 in repair_design).
set leaf_span 50.0

proc sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_sinks {iterms span} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  if {max($x1 - $x0, $y1 - $y0) <= $span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set keyed [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]]
}

# Register clock pins below a net through single-input buffers, with those
# buffers, or nothing if another load hangs there.
proc registers_below {net} {
  set registers {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]] && [llength [input_pins $inst]] == 1} {
        lappend buffers $inst
        lappend frontier {*}[output_nets $inst]
      } else {
        return {}
      }
    }
  }
  return [list $registers $buffers]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# A leaf is the top net of a subtree that holds registers and buffers only,
# with a register among its own loads. The tree's wire repair put buffers
# inside some leaves; on R10 a part split off below such a buffer hung
# behind the leaf and two more wire buffers, 147 ps after its chain
# neighbour at FF. So the leaf's registers are gathered through those buffers
# first, and the buffers go.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![drives_registers $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isSequential] || [llength [input_pins $driver_inst]] != 1} {
    continue
  }
  if {[drives_registers [[lindex [input_pins $driver_inst] 0] getNet]]} {
    continue
  }
  lappend leaves [$net getName]
}

set split_leaves 0
set split_buffers 0
set flattened 0
foreach name $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver_inst [[$net getFirstOutput] getInst]
  set below [registers_below $net]
  if {![llength $below]} {
    continue
  }
  lassign $below sinks buffers
  if {[llength $sinks] < 2} {
    continue
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      move_sink $iterm $net
    }
  }
  incr flattened [llength $buffers]
  set groups [split_sinks $sinks [expr {$leaf_span * $dbu}]]
  if {[llength $groups] < 2} {
    continue
  }
  set feed [[lindex [input_pins $driver_inst] 0] getNet]
  foreach group $groups {
    lassign [sink_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$group eq [lindex $groups 0]} {
      $driver_inst setLocation $x $y
      continue
    }
    set part [add_clock_buffer leaf_split_$index $feed $x $y]
    incr index
    incr split_buffers
    foreach iterm $group {
      move_sink $iterm $part
    }
  }
  incr split_leaves
}
puts "leaves split: $split_leaves, buffers added: $split_buffers, wire buffers inside leaves removed: $flattened"
if {$split_leaves} {
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
}

# PORT REGISTERS
# The port budgets count from the mean clock arrival over every register, and
# registers on port paths must come within 50 ps of it (5% of the period) at
# every corner. On
# R11's tree, timed with the kit's clock wire values, the host input registers
# came up to 95 ps early and the remote fabric's fill and payload registers up
# to 58 ps late at SS, and as much at FF, so the rf_fill_data inputs took
# 1,108 hold buffers in one corner of the die. On R10 a leaf's arrival on
# placement estimates differed from extracted wires by 26 ps (one standard
# deviation), so the window here is 15 ps. A gate whose registers are
# mostly port registers moves as a whole: when
# they come late its pin moves up the buffers above it to the net that comes
# nearest, and while they come early it takes delay buffers at its pin. Port
# registers that still come early then hang from delay buffers of their own
# below their leaf.
set port_window 15.0
set port_skip {^(clk|apb_|rst_n|scan_|test_mode)}

set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set clock_pins [$iterm getInst] $iterm
  }
}
set port_inputs [lmap port [get_ports -filter "direction == input" *] {
  expr {[regexp $port_skip [get_full_name $port]] ? [continue] : $port}}]
set port_outputs [lmap port [get_ports -filter "direction == output" *] {
  expr {[regexp $port_skip [get_full_name $port]] ? [continue] : $port}}]
set port_pins {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] \
  [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [dict exists $clock_pins [$iterm getInst]]} {
    dict set port_pins [dict get $clock_pins [$iterm getInst]] 1
  }
}
set port_pins [dict keys $port_pins]
set clock_pins [dict values $clock_pins]

set port_gates {}
dict for {gate registers} $gate_registers {
  set ports [lmap iterm $registers {expr {$iterm in $port_pins ? $iterm : [continue]}}]
  if {2 * [llength $ports] > [llength $registers]} {
    dict set port_gates $gate $ports
  }
}

# The window holds at every corner. On R15 the registers that delay buffers
# had brought up to the mean at SS came 58.5 ps after it at FF once
# extracted (32.7 ps at SS), where long wires weigh more against the
# buffers, and their scan inputs missed hold at FF. So a group's offset
# here is the midpoint of its SS and FF offsets, and both are printed. In a
# session with both corners loaded the early arrival is FF's.
proc arrival_fast {iterm} {
  global timer_pins
  if {![info exists timer_pins($iterm)]} {
    set timer_pins($iterm) [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [get_property $timer_pins($iterm) arrival_min_rise]
}

proc mean_arrival_fast {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival_fast $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc port_offsets {groups} {
  global clock_pins corner_offsets
  set slow_mean [mean_arrival $clock_pins]
  set fast_mean [mean_arrival_fast $clock_pins]
  set offsets {}
  set corner_offsets {SS {} FF {}}
  dict for {key group} $groups {
    set slow [expr {[mean_arrival $group] - $slow_mean}]
    set fast [expr {[mean_arrival_fast $group] - $fast_mean}]
    dict set offsets $key [expr {($slow + $fast) / 2.0}]
    dict lappend corner_offsets SS $slow
    dict lappend corner_offsets FF $fast
  }
  return $offsets
}

proc corner_ranges {} {
  global corner_offsets
  set text {}
  foreach corner {SS FF} {
    set values [dict get $corner_offsets $corner]
    lappend text [format "%s %+.1f to %+.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $text ", "]
}

estimate_parasitics -placement
set gate_moves 0
dict for {gate offset} [port_offsets $port_gates] {
  if {$offset <= $port_window} {
    continue
  }
  set best ""
  set best_offset $offset
  set net [$gate getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [input_pins [$driver getInst]]] != 1 || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    set input [lindex [input_pins [$driver getInst]] 0]
    set moved [expr {$offset - ([arrival $gate] - [arrival $input] + [arrival_fast $gate] - [arrival_fast $input]) / 2.0}]
    if {$moved < -$port_window} {
      break
    }
    if {abs($moved) < abs($best_offset)} {
      set best $input
      set best_offset $moved
    }
    set net [$input getNet]
  }
  puts [format "gate %s: port registers %+.1f ps from the mean%s" [[$gate getInst] getName] $offset \
    [expr {$best eq "" ? "" : [format ", moved up to %+.1f ps" $best_offset]}]]
  if {$best ne ""} {
    move_sink $gate [$best getNet]
    incr gate_moves
  }
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set moves 0
  dict for {gate offset} [port_offsets $port_gates] {
    if {$offset < -$port_window} {
      lassign [$gate getAvgXY] found pin_x pin_y
      move_sink $gate [add_clock_buffer clock_delay_$index [$gate getNet] $pin_x $pin_y]
      incr index
      incr moves
    }
  }
  incr gate_moves $moves
  if {!$moves} {
    break
  }
}

set port_buffers 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set groups {}
  foreach iterm $port_pins {
    dict lappend groups [$iterm getNet] $iterm
  }
  set offsets [port_offsets $groups]
  puts [format "port register leaves: %d, from %+.1f to %+.1f ps of the mean (midpoint of the corners; %s)" \
    [dict size $groups] [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]] \
    [corner_ranges]]
  set moves 0
  dict for {net offset} $offsets {
    if {$offset >= -$port_window} {
      continue
    }
    set group [dict get $groups $net]
    lassign [sink_box $group] x0 y0 x1 y1
    set part [add_clock_buffer port_clock_$index $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    incr index
    foreach iterm $group {
      move_sink $iterm $part
    }
    incr moves
  }
  incr port_buffers $moves
  if {!$moves} {
    break
  }
}
puts "port registers: [llength $port_pins], gate moves $gate_moves, delay buffers $port_buffers"
estimate_parasitics -placement
repair_clock_nets
detailed_placement

source flow/scan_reorder.tcl

# LOCKUP LATCH AT A CHAIN'S END
# The stitching puts a chain's other clocks behind its main clock, so the
# chain along the APB logic ends on an apb_pclk register. In shift both
# clocks share the tester's edge, and that register's short tree changed
# scan_out[0] 122 ps after it, where the port's budget holds it until the
# core clock's mean arrival: hold missed by 233.8 ps at FF on R9's tree.
# A lockup latch on the last register's clock, open while it is low, passes
# the bit half a shift cycle later. The chain keeps its length.
set main_port [dict create]
dict for {chain members} [read_scan_order $scan_order_file] {
  foreach member $members {
    dict incr main_port [lindex $member 0]
  }
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $main_port] 0]
set end_latches 0
dict for {chain members} [read_scan_order $scan_order_file] {
  lassign [lindex $members end] port name
  if {$port eq $main_clock || $port eq "lockup"} {
    continue
  }
  set last [$block findInst $name]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$last eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $chain: no $name or scan_out_buffer_$chain"
  }
  set out_pin [lindex [input_pins $out_buffer] 0]
  set chain_net [$out_pin getNet]
  # The listed last register must drive the buffer, through link buffers.
  set driver [[$chain_net getFirstOutput] getInst]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set driver [[[lindex [input_pins $driver] 0] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  if {[$driver getName] ne $name} {
    error "chain $chain: scan_out_buffer_$chain is driven by [$driver getName], not the listed last register $name"
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_out]
  set latch_out [odb::dbNet_create $block scan_lockup_${chain}_out_q]
  [$latch findITerm D] connect $chain_net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_out
  $out_pin disconnect
  $out_pin connect $latch_out
  lassign [$out_buffer getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts "chain $chain ends on $name ($port): lockup latch [$latch getName] before scan_out_buffer_$chain"
  incr end_latches
}
if {$end_latches} {
  global_connect
  detailed_placement
}

# TEST MODE NET
# The flow holds test_mode by case analysis, so neither the port buffering
# nor the repair touches its net: on R10 it crossed the die unbuffered to its
# nine loads, four of them banks, at a slew of 2.46 ns. It gets a buffer at
# the port here and is repaired with the case taken off, before the
# constraints are read again.
set test_port [$block findBTerm test_mode]
set test_loads [lmap iterm [[$test_port getNet] getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set test_box [[lindex [$test_port getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports test_mode]
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -load_pins $test_loads \
  -location [list [expr {[$test_box xMax] / double($dbu) + 2.0}] [expr {[$test_box yMin] / double($dbu)}]] \
  -buffer_name test_mode_buffer -net_name test_mode_net
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
set test_slew [lmap pin $test_loads {get_property $pin slew_max}]
puts "test_mode: [llength $test_loads] loads, worst slew [format %.1f [tcl::mathfunc::max {*}$test_slew]] ps"
