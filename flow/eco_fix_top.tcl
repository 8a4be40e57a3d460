source flow/kit.tcl
source flow/eco_detailed_route.tcl
set result_dir $::env(RESULT_DIR)

# THE TOP'S LAST TIMING ECO, ON THE REROUTED DATABASE
# The ECO step (flow/eco_route_top.tcl) repairs hold and slew before it
# routes every net again, so its changes are judged on the old wires. On
# R16c sign-off then read:
# - hold -7.4 ps at SS on the shootdown page inputs, where the ECO step had
#   read +11.9 ps after its reroute. That step reads its SDC before the
#   extracted wires, so its port budgets count from a register chosen
#   without them (which one was not recorded). Read after them here, with
#   three corners loaded, the register lay within 1.1 ps of the ones that
#   sign-off chose at each corner, and this step read -7.6 ps;
# - hold -14.8 ps at FF on a scan path between the merge's bank slots,
#   whose capture clock net was routed anew: before its reroute the ECO step
#   had read no endpoint under its 10 ps margin;
# - setup -15.9 ps at SS on two long paths into bank 0, and two pins over
#   the slew limit.
# This step reads the rerouted database with the SPEF that the ECO step
# extracted from it, mends those endpoints with as few cells as it can, and
# routes every net again from its guides.
read_db $result_dir/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(FIX_HOLD_MARGIN)
set guard $::env(HOLD_SETUP_GUARD)

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}

# CORNERS
suppress_message STA 1212
define_corners SS TT FF
foreach corner {SS TT FF} {
  set libraries [concat [kit_liberty $corner] [macro_liberty]]
  if {[info exists ::env(BANK_DIR)]} {
    lappend libraries $::env(BANK_DIR)/views/fmc_bank_$corner.lib
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
source $platform_dir/setRC.tcl
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M4 $::env(LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$top_layer $::env(UPPER_ADJUSTMENT)
set_dont_use $dont_use_cells
define_process_corner -ext_model_index 0 X

# The parasitics come before the SDC, so that its port budgets count from a
# register chosen on the extracted wires.
proc read_extracted {} {
  global result_dir
  foreach corner {SS TT FF} {
    read_spef -corner $corner $result_dir/eco_route_top.spef
  }
}
read_extracted
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# REFERENCE PINS
# Sign-off loads one corner at a time, so the register that its port
# budgets count from is the one nearest the mean arrival at that corner
# alone. This session, with three corners, counts from one register for all
# three. A hold check from an input starts at the reference's early arrival
# and one to an output ends at its late arrival; with the SDC's 5% derates
# those are 0.95 and 1.05 times the midpoint. The offsets below turn this
# session's port slacks into sign-off's.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "the SDC chose [llength $chosen] reference pins for clk"
}
set own_reference $::clock_arrival::chosen([lindex $chosen 0])
set own_midpoints [dict get [::clock_arrival::at_vertex [lindex [$own_reference vertices] 0] rise 1] clk]
set rising {}
dict for {pin corners} $clock_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $times clk]} {
    dict set rising [sta::get_full_name $pin] [dict get $times clk]
  }
}
set reference_shift {}
foreach corner {SS TT FF} {
  set mean [dict get $clock_means $corner]
  set ranked {}
  dict for {name times} $rising {
    lappend ranked [list [expr {abs([dict get $times $corner] - $mean)}] $name [dict get $times $corner]]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name midpoint
  set shift [expr {($midpoint - [dict get $own_midpoints $corner]) * 1e12}]
  dict set reference_shift $corner $shift
  puts [format "reference at %s: %s (%.1f ps from the mean), %+.1f ps from this session's %s" \
    $corner $name [expr {$offset * 1e12}] $shift [sta::get_full_name $own_reference]]
}

set core_inputs [get_ports -filter "direction == input" {host_* walk_* sd_* rf_* scan_en test_mode scan_in*}]
set core_outputs [get_ports -filter "direction == output" {host_* walk_* sd_* rf_* scan_out*}]
set input_set {}
foreach port $core_inputs {
  dict set input_set [get_full_name $port] 1
}
set output_set {}
foreach port $core_outputs {
  dict set output_set [get_full_name $port] 1
}

# A path's slack as sign-off would read it at its corner.
proc signoff_slack {path corner side} {
  global reference_shift input_set output_set
  set slack [get_property $path slack]
  set shift [dict get $reference_shift $corner]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$side eq "min"} {
    if {[dict exists $input_set $start]} {
      set slack [expr {$slack + 0.95 * $shift}]
    }
    if {[dict exists $output_set $end]} {
      set slack [expr {$slack - 1.05 * $shift}]
    }
  } else {
    if {[dict exists $input_set $start]} {
      set slack [expr {$slack - 1.05 * $shift}]
    }
    if {[dict exists $output_set $end]} {
      set slack [expr {$slack + 0.95 * $shift}]
    }
  }
  return $slack
}

# Endpoints under a limit at any of the corners, with their worst slack as
# sign-off would read it.
proc short_endpoints {side corners limit} {
  set short {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 3 \
                    -slack_max [expr {$limit + 30}]] {
      set slack [signoff_slack $path $corner $side]
      if {$slack >= $limit} {
        continue
      }
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list [get_property $path endpoint] $slack $corner]
      }
    }
  }
  return $short
}

proc worst_line {label} {
  set text $label
  foreach corner {SS TT FF} {
    set worst {}
    foreach side {max min} {
      set value 1e9
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 -endpoint_path_count 3 -slack_max 60] {
        set value [expr {min($value, [signoff_slack $path $corner $side])}]
      }
      lappend worst [expr {$value > 1e8 ? "over 60" : [format %.1f $value]}]
    }
    append text [format " %s setup %s hold %s" $corner {*}$worst]
  }
  puts $text
  return $text
}

proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc legalize {new_insts} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set summary [open $result_dir/reports/eco_fix_top.rpt w]
foreach corner {SS TT FF} {
  puts $summary [format "reference at %s: sign-off's lies %+.1f ps from this session's" $corner [dict get $reference_shift $corner]]
}
puts $summary [worst_line "rerouted, as sign-off counts ports:"]
puts $summary "[sta::max_slew_violation_count] pins over the slew limit"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The nets that the repairs change are estimated from placement, and every
# other net keeps its extracted wires. On global-route estimates the setup
# repair stopped at once with RSZ-0074 (a route to one of a net's two pins),
# as the ECO step's slew repair had. The extracted wires are not read again
# after a change: on R16c that gave the nets that a buffer had split their
# old wires, which undid the slew repair's buffers on paper.
estimate_parasitics -placement
read_extracted

# SETUP
# On R16c the path from u_rarb.fill_take_q_reg to bank 0's fill_valid ran
# through three buffers placed within 1 um of each other, which drive no
# wire between them and add about 38 ps at SS. On each path that misses the
# margin at SS, a buffer whose output net feeds only the next buffer of the
# path, within FIX_CHAIN_DISTANCE, is taken out. Hold buffers stay.
# On R17 the driver above place17973 then drove its wire too, and
# place17972/A rose to 334.5 ps against the 320 ps limit from 284.3 ps at
# the removed buffer's input. A buffer whose input slew on the extracted
# wires exceeds FIX_CHAIN_SLEW therefore stays.
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [location $iterm]
}

proc chain_buffers {limit distance slew_limit} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$limit + 30}]] {
    if {[signoff_slack $path SS max] >= $limit} {
      continue
    }
    set points [lmap point [get_property $path points] {get_property $point pin}]
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      set out [lindex $points $i]
      set in [lindex $points [expr {$i + 1}]]
      if {[get_property $out direction] ne "output" || [get_property $in direction] ne "input" ||
          [$out is_top_level_port] || [$in is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $out]
      set next [get_cells -of_objects $in]
      set name [get_full_name $cell]
      if {![string match BUF* [get_property $cell ref_name]] || ![string match BUF* [get_property $next ref_name]] ||
          [regexp {^(hold|eco_hold|eco_fix_hold)} $name]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set cell_input [get_pins -of_objects $cell -filter "direction == input"]
      if {[get_property $cell_input slew_max] > $slew_limit} {
        continue
      }
      lassign [pin_location $out] x1 y1
      lassign [pin_location $in] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) <= $distance} {
        dict set found $name [list [get_full_name $in]]
      }
    }
  }
  return $found
}

set chain [chain_buffers $::env(FIX_SETUP_MARGIN) $::env(FIX_CHAIN_DISTANCE) $::env(FIX_CHAIN_SLEW)]
set chain_nets {}
# The buffers come out by hand, as the window step's chain buffers do: the
# resizer's remove_buffers stopped in the incremental global router
# (GRT-0703) on R16c.
dict for {name loads} $chain {
  set buffer [$block findInst $name]
  set upper [[single_input $buffer] getNet]
  set lower [[$buffer findITerm Y] getNet]
  set load_iterms [lmap iterm [$lower getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $load_iterms] != 1 || [llength [$lower getBTerms]]} {
    error "$name no longer drives one pin"
  }
  set load [lindex $load_iterms 0]
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $lower
  $load connect $upper
  dict set chain_nets [$upper getName] $upper
}
if {[dict size $chain]} {
  puts $summary "chained buffers removed: [join [dict keys $chain] {, }]"
  # The estimator must see the edits (EST-0104 in the repair otherwise). A
  # merged net reads the extracted wires of the net above the buffers, which
  # stood within FIX_CHAIN_DISTANCE of its new pin.
  estimate_parasitics -placement
  read_extracted
}
puts $summary [worst_line "after the chained buffers, changed nets as they were extracted:"]

# The resizer then sizes cells along the endpoints still under the margin,
# judging the nets that it changes on placement estimates. It only resizes,
# so that no net changes its pins. On R16c a second pass, after the
# extracted wires were read again, made the slack worse (-10.6 to -15.7 ps),
# so it runs once.
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap,sizeup -skip_buffer_removal
puts $summary [worst_line "after the setup repair, changed nets on placement estimates:"]

# SLEW
# The ECO step's repair_design on extracted wires left two pins over the
# 320 ps limit on R16c (place22650/A and fill_data[52]_reg/D), each at the
# end of a long wire from a BUFx3. A net with pins over the limit less
# ECO_SLEW_MARGIN percent, on the extracted wires, takes a buffer halfway
# between its driver and those pins.
proc slew_pins {} {
  set pins {}
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_limit $::env(SLEW_LIMIT)
set_max_transition [expr {$slew_limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}] [current_design]
# A driver's own pin can be listed too (its output slew). On R18 the step
# passed such a pin to insert_buffer as a load, which left the driver on the
# buffer's output net and the old net with the buffer's input alone, and the
# route stopped at the end on a net without wires. A listed driver now stands
# for all its loads, and only input pins are buffered.
set slew_nets {}
set slew_drivers {}
set clock_slew_nets {}
foreach name [slew_pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts $summary "slew: $name left, its net has no cell driver"
    continue
  }
  set net_name [get_full_name $net]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    if {[get_property $pin direction] eq "input"} {
      dict set clock_slew_nets $net_name [get_full_name $pin] [sta::sta_to_db_pin $pin]
    } else {
      puts $summary "slew: $name left, a clock driver"
    }
    continue
  }
  dict set slew_drivers $net_name $driver
  if {[get_property $pin direction] eq "input"} {
    set loads [list $pin]
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  }
  foreach load $loads {
    dict set slew_nets $net_name [get_full_name $load] $load
  }
}
set_max_transition $slew_limit [current_design]
set slew_cell [lindex [get_lib_cells */$::env(FIX_SLEW_BUFFER)] 0]
dict for {name loads} $slew_nets {
  set pins [dict values $loads]
  lassign [pin_location [dict get $slew_drivers $name]] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
  puts $summary [format "slew: %s takes a buffer at (%.1f, %.1f) for %s" $name $x $y [join [lmap pin $pins {get_full_name $pin}] {, }]]
  insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $x $y] -buffer_name eco_fix_slew_ -net_name eco_fix_slew_net_
}
puts $summary "slew: [dict size $slew_nets] nets buffered"

# CLOCK SLEW
# On R18 the rerouted database read up to 385.6 ps at SS, against the 320 ps
# limit, at the inputs of clock buffers: upper nets of the merge's gated
# clocks that each feed up to 19 BUFx12 over 130 um, after the tree step's
# leaf split had hung its new buffers there. Those nets had passed on
# placement estimates. The far pins of such a net, over the limit less
# ECO_SLEW_MARGIN percent on the extracted wires, are taken in groups no
# wider than FIX_CLOCK_SPAN um along x, and each group takes a clock buffer
# at its mean position. The hold rounds below then time the new clock
# arrivals.
set clock_cell [lindex [get_lib_cells */$::env(FIX_CLOCK_BUFFER)] 0]
set span $::env(FIX_CLOCK_SPAN)
set clock_buffers 0
dict for {name loads} $clock_slew_nets {
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
  }}} [dict values $loads]]
  set groups {}
  set group {}
  foreach iterm $sinks {
    set x [lindex [location $iterm] 0]
    if {[llength $group] && $x - [lindex [location [lindex $group 0]] 0] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
  }
  lappend groups $group
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set net [[lindex $group 0] getNet]
    insert_buffer -buffer_cell $clock_cell -load_pins [lmap iterm $group {pin_of $iterm}] \
      -location [list $x $y] -buffer_name eco_fix_clock_ -net_name eco_fix_clock_net_
    set new_net [[lindex $group 0] getNet]
    set new_driver [$new_net getFirstOutput]
    if {$new_net eq $net || $new_driver eq "NULL" || ![string match eco_fix_clock_* [[$new_driver getInst] getName]]} {
      error "insert_buffer put no clock buffer between $name and its far pins"
    }
    $new_net setSigType CLOCK
    incr clock_buffers
    puts $summary [format "clock slew: %s takes %s at (%.1f, %.1f) for %s" $name [[$new_driver getInst] getName] $x $y \
      [join [lmap iterm $group {[$iterm getInst] getName}] {, }]]
  }
}
puts $summary "clock slew: [dict size $clock_slew_nets] nets, $clock_buffers buffers"

# HOLD
# One hold buffer in front of each endpoint under the margin in each round,
# as sign-off counts ports, unless its setup slack at the slow corner is
# under the guard.
set hold_cell [lindex [get_lib_cells */$::env(HOLD_CELL)] 0]
for {set round 1} {$round <= $::env(HOLD_ROUNDS)} {incr round} {
  set short [short_endpoints min {SS TT FF} $margin]
  set inserted 0
  dict for {name entry} $short {
    lassign $entry pin slack corner
    set setup_paths [find_timing_paths -to $pin -path_delay max -scenes SS -endpoint_path_count 3]
    set setup 1e9
    foreach path $setup_paths {
      set setup [expr {min($setup, [signoff_slack $path SS max])}]
    }
    if {$setup < $guard} {
      puts $summary [format "hold round %d: %s left at %.1f ps (%s), setup slack %.1f ps" $round $name $slack $corner $setup]
      continue
    }
    puts $summary [format "hold round %d: %s at %.1f ps (%s) takes a buffer" $round $name $slack $corner]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_fix_hold_ -net_name eco_fix_hold_net_
    incr inserted
  }
  puts $summary "hold round $round: [dict size $short] endpoints under the margin, $inserted buffers"
  if {$inserted == 0} {
    break
  }
}
puts $summary [worst_line "after the hold buffers, changed nets on placement estimates:"]

# The changed cells move, and their nets lose their wires.
set rerouted {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
foreach name [dict keys $chain_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![dict exists $chain $name]} {
    error "the repairs removed $name"
  }
}
if {[dict size $changed]} {
  legalize $changed
}
puts $summary "[dict size $changed] cells added or changed, [dict size $rerouted] nets to reroute"
# Each net to reroute has one driver and at least one load, so that no
# edit above is found only at the end of the route.
dict for {name net} $rerouted {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "$name has $drivers drivers and $loads loads after the repairs"
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# On R17's first trial a detailed route of the changed nets alone, with the
# other nets' wires kept, went from 2,339 violations to 3 in four passes
# and then stopped in post-processing with DRT-0206 (checkConnectivity
# error), naming no net; R8's ECO had stopped the same way. So, as in the
# ECO step, every net is routed again from its guides, which are the ECO
# step's except for the nets changed here. The non-default rule is taken
# off every net that is not rerouted, and set back after the run.
dict for {name flag} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name $net
}
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

# The route's logs and marker report go to a folder of their own, beside
# those of the ECO step.
file mkdir $result_dir/fix/logs $result_dir/fix/reports
set_thread_count $::env(ECO_THREADS)
foreach note [eco_detailed_route $result_dir/fix rerouted] {
  puts $summary $note
}
set_thread_count 4
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}

# CHECKS
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed route left $violations violations, listed in fix/reports/eco_route_drc.rpt"
}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL"} {
    error "[$net getName] lost its wires"
  }
}
# As at the final stage, a net named like an instance is renamed, or it
# loses its SPEF entry.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}
write_db $result_dir/fix.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $result_dir/eco_fix_top.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $result_dir/eco_fix_top.spef
}
puts $summary [worst_line "rerouted, extracted, as sign-off counts ports:"]
puts $summary "[sta::max_slew_violation_count] pins over the slew limit (extracted)"
close $summary
