# PORT REGISTER WINDOW ON EXTRACTED WIRES
# Sourced by flow/eco_route_top.tcl once the routed database's extracted
# parasitics are read for SS, TT and FF, and before the clock buffers.
#
# The port budgets count from the mean clock arrival over the registers, and
# the registers on port paths must come within 50 ps of it at every corner.
# The tree stage judges that on placement estimates, which on R16b were far
# from the extracted wires where the early net crosses the die: the fill
# gate's registers (rf_fill_last, rf_fill_id) sat at the mean on estimates
# and came 15.9 ps after it at SS and 44.7 ps after it at FF once extracted,
# behind the chain of delay buffers that the tree stage had put above the
# gate, so their input paths missed hold by 19.5 ps at FF with nine hold
# buffers each, and the fill id register's path to bank 0 missed setup by
# 23.4 ps at SS. The walker's page registers on the west edge came 51.0 ps
# before the mean at SS. Here each group of port registers is moved on the
# extracted wires:
# - a clock gate whose registers are mostly port registers and come late
#   loses delay buffers from the chain above its clock pin;
# - one that comes early takes delay buffers at its clock pin;
# - the port registers of a leaf net that come early take delay buffers of
#   their own, fed by the leaf net, among them.
# A group moves only when one of its registers lies beyond PORT_WINDOW of
# the mean at SS or FF, and it moves by the number of buffers that brings
# its farthest register nearest the mean at both corners.

set window $::env(PORT_WINDOW)
set window_skip {^(clk|apb_|rst_n|scan_|test_mode)}

# The SDC derates cells and wires by 5% early and late, so the midpoint of a
# pin's early and late arrival at one corner, which the port budgets count
# with, is its late arrival over 1.05 or its early one over 0.95. With the
# three corners loaded, the late arrival is the slow corner's and the early
# one the fast corner's.
proc latency_slow {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc latency_fast {pin} {
  return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
    return ""
  }
  return [lindex $inputs 0]
}

# Register clock pins of the core clock, without the banks, the SRAMs and
# the clock gates, and the mean latency over them at each corner.
proc window_registers {} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![drives_clock $inst]} {
      dict set registers $inst $iterm
    }
  }
  return $registers
}

proc window_means {registers} {
  set slow 0.0
  set fast 0.0
  dict for {inst iterm} $registers {
    set pin [pin_of $iterm]
    set slow [expr {$slow + [latency_slow $pin]}]
    set fast [expr {$fast + [latency_fast $pin]}]
  }
  set count [dict size $registers]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Registers on paths from the inputs and to the outputs, other than the
# clocks, resets and test controls.
proc window_port_pins {registers} {
  global window_skip
  set inputs [lmap port [get_ports -filter "direction == input" *] {
    expr {[regexp $window_skip [get_full_name $port]] ? [continue] : $port}}]
  set outputs [lmap port [get_ports -filter "direction == output" *] {
    expr {[regexp $window_skip [get_full_name $port]] ? [continue] : $port}}]
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
                 [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $registers [$iterm getInst]]} {
      dict set found [dict get $registers [$iterm getInst]] 1
    }
  }
  return [dict keys $found]
}

# Offsets from the mean of a group's farthest registers: {slow_min slow_max
# fast_min fast_max}.
proc window_extremes {iterms means} {
  lassign $means slow_mean fast_mean
  set slow {}
  set fast {}
  foreach iterm $iterms {
    set pin [pin_of $iterm]
    lappend slow [expr {[latency_slow $pin] - $slow_mean}]
    lappend fast [expr {[latency_fast $pin] - $fast_mean}]
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
            [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc worst_offset {extremes} {
  return [tcl::mathfunc::max {*}[lmap value $extremes {expr {abs($value)}}]]
}

# The number of buffers, from -removable to added, that brings the farthest
# register nearest the mean, with buffer delays {slow fast} for each
# removable buffer (nearest the pin first) and for an added one.
proc best_count {extremes removable added} {
  set best 0
  set best_worst [worst_offset $extremes]
  set shift_slow 0.0
  set shift_fast 0.0
  for {set count -1} {$count >= -[llength $removable]} {incr count -1} {
    lassign [lindex $removable [expr {-$count - 1}]] slow fast
    set shift_slow [expr {$shift_slow - $slow}]
    set shift_fast [expr {$shift_fast - $fast}]
    set worst [worst_offset [shifted $extremes $shift_slow $shift_fast]]
    if {$worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  lassign $added slow fast
  for {set count 1} {$count <= 3} {incr count} {
    set worst [worst_offset [shifted $extremes [expr {$count * $slow}] [expr {$count * $fast}]]]
    if {$worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  return [list $best $best_worst]
}

proc shifted {extremes slow fast} {
  lassign $extremes slow_min slow_max fast_min fast_max
  return [list [expr {$slow_min + $slow}] [expr {$slow_max + $slow}] [expr {$fast_min + $fast}] [expr {$fast_max + $fast}]]
}

proc buffer_delays {inst} {
  set input [pin_of [single_input $inst]]
  set output [get_pins [$inst getName]/Y]
  return [list [expr {[latency_slow $output] - [latency_slow $input]}] \
            [expr {[latency_fast $output] - [latency_fast $input]}]]
}

# An added buffer is the tree stage's delay buffer, and is taken to delay
# as the median of those does, at each corner.
proc added_delays {} {
  global block window_master
  set slow {}
  set fast {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]] && [single_input $inst] ne ""} {
      lassign [buffer_delays $inst] s f
      set window_master [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      lappend slow $s
      lappend fast $f
    }
  }
  if {![llength $slow]} {
    error "no delay buffer of the tree stage to measure"
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  return [list [lindex $slow [expr {[llength $slow] / 2}]] [lindex $fast [expr {[llength $fast] / 2}]]]
}

# Registers below a clock gate, through buffers.
proc gated_pins {gate registers} {
  set found {}
  set nets [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers $inst]} {
        lappend found $iterm
      } elseif {[single_input $inst] ne ""} {
        lappend nets {*}[lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
      }
    }
  }
  return $found
}

# The delay buffers that the tree stage put in a chain above a gate's clock
# pin, nearest the pin first: each drives only the next.
proc delay_chain {clock_pin} {
  set chain {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![string match clock_delay_* [$inst getName]] || [single_input $inst] eq "" ||
        [llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    lappend chain $inst
    set net [[single_input $inst] getNet]
  }
  return $chain
}

set window_registers [window_registers]
set window_means [window_means $window_registers]
set window_ports [window_port_pins $window_registers]
set window_port_set {}
foreach iterm $window_ports {
  dict set window_port_set $iterm 1
}
set window_added [added_delays]
puts $summary [format "port registers: %d, mean clock latency %.1f ps at SS and %.1f ps at FF (extracted); a delay buffer adds %.1f and %.1f ps" \
  [llength $window_ports] {*}$window_means {*}$window_added]

global_route -start_incremental
set window_insts {}
set rerouted {}
set window_removed 0
set handled {}

# GATES
foreach inst [$block getInsts] {
  if {![drives_clock $inst] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set gated [gated_pins $inst $window_registers]
  set ports [lmap iterm $gated {expr {[dict exists $window_port_set $iterm] ? $iterm : [continue]}}]
  if {2 * [llength $ports] <= [llength $gated]} {
    continue
  }
  foreach iterm $ports {
    dict set handled $iterm 1
  }
  set extremes [window_extremes $ports $window_means]
  if {[worst_offset $extremes] <= $window} {
    continue
  }
  set clock_pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
    [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
  set chain [delay_chain $clock_pin]
  set delays [lmap buffer $chain {buffer_delays $buffer}]
  lassign [best_count $extremes $delays $window_added] count worst
  puts $summary [format "gate %s: %d port registers of %d, SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps; %s (farthest %.1f ps predicted)" \
    [$inst getName] [llength $ports] [llength $gated] {*}$extremes \
    [expr {$count < 0 ? "[expr {-$count}] chain buffers removed" : "$count delay buffers added"}] $worst]
  if {$count < 0} {
    for {set i 0} {$i < -$count} {incr i} {
      set buffer [lindex $chain $i]
      set upper [[single_input $buffer] getNet]
      set lower [$clock_pin getNet]
      set lower_name [$lower getName]
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      $clock_pin connect $upper
      dict unset rerouted $lower_name
      dict unset routed $lower_name
      dict set rerouted [$upper getName] $upper
      incr window_removed
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $window_master -load_pins [list [pin_of $clock_pin]] \
      -location [location $clock_pin] -buffer_name window_delay_ -net_name window_delay_net_
    set new_net [$clock_pin getNet]
    $new_net setSigType CLOCK
    set new_inst [[$new_net getFirstOutput] getInst]
    dict set window_insts [$new_inst getName] $new_inst
    dict set rerouted [$new_net getName] $new_net
    set upper [[single_input $new_inst] getNet]
    dict set rerouted [$upper getName] $upper
  }
}

# LEAVES
set leaf_groups {}
foreach iterm $window_ports {
  if {![dict exists $handled $iterm]} {
    dict lappend leaf_groups [$iterm getNet] $iterm
  }
}
set leaf_moves 0
set late_leaves 0
dict for {net iterms} $leaf_groups {
  set extremes [window_extremes $iterms $window_means]
  if {[worst_offset $extremes] <= $window} {
    continue
  }
  lassign [best_count $extremes {} $window_added] count worst
  if {$count <= 0} {
    incr late_leaves
    puts $summary [format "leaf %s: %d port registers, SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps; left as it is" \
      [$net getName] [llength $iterms] {*}$extremes]
    continue
  }
  puts $summary [format "leaf %s: %d port registers, SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps; %d delay buffers added (farthest %.1f ps predicted)" \
    [$net getName] [llength $iterms] {*}$extremes $count $worst]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set pins [lmap iterm $iterms {pin_of $iterm}]
  dict set rerouted [$net getName] $net
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $window_master -load_pins $pins -location [list $x $y] \
      -buffer_name window_delay_ -net_name window_delay_net_
    set new_net [[lindex $iterms 0] getNet]
    $new_net setSigType CLOCK
    set new_inst [[$new_net getFirstOutput] getInst]
    dict set window_insts [$new_inst getName] $new_inst
    dict set rerouted [$new_net getName] $new_net
  }
  incr leaf_moves
}
if {[dict size $window_insts]} {
  legalize $window_insts
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
read_extracted eco_routed.spef
puts $summary [format "port window: %d delay buffers added, %d chain buffers removed, %d leaves moved, %d late leaves left" \
  [dict size $window_insts] $window_removed $leaf_moves $late_leaves]
set moved_extremes [window_extremes $window_ports [window_means $window_registers]]
puts $summary [format "port registers after the window step: SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps of the mean (extracted, new nets on global routes)" \
  {*}$moved_extremes]
puts $summary [slack_line "after the window step, extracted wires:"]
