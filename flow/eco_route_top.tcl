source flow/kit.tcl
source flow/eco_detailed_route.tcl
set result_dir $::env(RESULT_DIR)

# THE TOP'S ECO ROUTING STEP
# Some gated branches of the top's tree end in one leaf buffer whose
# registers lie far apart: after the tree, two skid address registers sat
# 104 and 109 um from their leaf, and their clock slew at the typical corner
# was 92 ps on placement estimates, where the limit is 60. Moving such a pin
# to another leaf, as the bank's ECO step does, shifted arrivals by up to
# 140 ps at the top, after hold repair. Here each group of registers whose
# clock slew exceeds the target gets a buffer of its own among them, fed by
# the leaf net. The buffer delays their clock (by 17 to 32 ps at the typical
# corner in a trial on R7's placement estimates), so hold is repaired again
# on the extracted wires, and the changed nets and those that the last
# detailed route left markers on are routed again, in one detailed route.
# The bank's threshold swaps are not made here: on R8 their repair ran for
# an hour and then sized a gate up (AND4x1 to AND4x2), which stopped it, and
# the top's setup misses lie behind one select register (see
# runs/top_route.rst), which swaps do not mend.
# The extracting session reads the routed database. With ECO_SWAPPED=1 the
# routing session reads it with the threshold swaps of
# flow/eco_swap_top.tcl set (flow/eco_apply.tcl), whose wires are the same.
if {[info exists ::env(ECO_SWAPPED)] && $::env(ECO_SWAPPED) &&
    !([info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT))} {
  read_db $result_dir/eco_swapped.odb
} else {
  read_db $result_dir/route.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(CLOCK_SLEW_TARGET)
set radius $::env(CLOCK_GROUP_RADIUS)

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}

# As at the final stage, a net named like an instance is renamed, or it
# loses its SPEF entry.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    set had_wires [dict exists $routed [$net getName]]
    dict unset routed [$net getName]
    $net rename [$inst getName]_net
    if {$had_wires} {
      dict set routed [$net getName] 1
    }
  }
}

# CORNERS
# The slew limit holds at the typical corner, hold at the fast one, and the
# slow one keeps the hold repair from taking setup slack.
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
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

proc read_extracted {spef} {
  global result_dir
  foreach corner {SS TT FF} {
    read_spef -corner $corner $result_dir/$spef
  }
}

proc extract {spef} {
  global result_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $result_dir/$spef
  read_extracted $spef
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A pin's slew and arrival are the largest over the loaded corners, which
# is the slow one's: 98.0 ps where the typical corner alone gave 92.0 at the
# farthest skid register on placement estimates. The target, 15 ps below
# the typical limit, is held to that.
proc clock_slew {iterm} {
  return [get_property [pin_of $iterm] slew_max]
}

proc clock_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Register clock pins on leaf nets, the nets that a tree buffer drives.
proc leaf_sinks {} {
  global block
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        dict lappend sinks $net $iterm
      }
    }
  }
  return $sinks
}

proc worst_slew {sinks} {
  set worst 0.0
  set where ""
  dict for {net iterms} $sinks {
    foreach iterm $iterms {
      set slew [clock_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name [pin_of $iterm]]
      }
    }
  }
  return [list $worst $where]
}

proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc slack_line {label} {
  set text $label
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $text
  return $text
}

# Only the cells that this step adds move when it legalizes.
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

# PARASITICS OF THE ROUTED DATABASE
# Extraction reorders the wires of the database it runs on. On R8 the
# detailed route that followed it in one session broke 1,925 nets and went
# from 0 to 2.8 million violations, where the same route straight on
# route.odb kept to about a hundred, and the eco.odb written after it lost
# M2 wires in the GDS. So a session of its own (ECO_EXTRACT=1) extracts and
# writes only the SPEF, and this session reads it.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $result_dir/eco_routed.spef
  exit
}
read_extracted eco_routed.spef
set summary [open $result_dir/reports/eco_route_top.rpt w]
puts $summary [slack_line "routed:"]
set sinks [leaf_sinks]
lassign [worst_slew $sinks] worst_before where_before
puts $summary [format "worst register clock slew %.1f ps at %s (slowest corner, extracted)" $worst_before $where_before]

# With ECO_CHANGES=0 the step only reports: on R8 its detailed route went
# from 0 to 2.8 million violations in the first pass and then crashed
# (checkConnectivity break), where the same detailed route run straight on
# route.odb kept to about a hundred. With the extraction in a session of its
# own, a trial on R10 (20 clock buffers, 112 hold buffers) stopped at
# DRT-1231 and, once the two nets were rerouted too, left 17,276 violations
# after the first pass, as many as a whole route. The step now routes every
# net again from its guides (below); ECO_CHANGES=0 still passes the routed
# database on unchanged, with its misses as they were extracted.
if {!$::env(ECO_CHANGES)} {
  puts $summary "no changes made (ECO_CHANGES=0): the routed database passes on unchanged"
  close $summary
  write_db $result_dir/eco.odb
  exit
}

# The port registers come within the window first (flow/eco_window.tcl),
# since the clock buffers below and the hold repair follow their clocks.
source flow/eco_window.tcl
set sinks [leaf_sinks]

# GROUPS
# Over-target registers of one leaf net are grouped greedily: each joins the
# first group whose first register lies within the radius.
set groups {}
set arrival_before {}
dict for {net iterms} $sinks {
  set seeds {}
  foreach iterm $iterms {
    if {[clock_slew $iterm] <= $target} {
      continue
    }
    dict set arrival_before $iterm [clock_arrival $iterm]
    lassign [location $iterm] x y
    set placed 0
    for {set i 0} {$i < [llength $seeds]} {incr i} {
      lassign [lindex $seeds $i] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
        lset seeds $i 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend seeds [list $x $y [list $iterm]]
    }
  }
  foreach seed $seeds {
    lappend groups [list $net [lindex $seed 2]]
  }
}

# BUFFERS
# Each buffer is the leaf driver's own cell, placed at its registers' mean
# position.
global_route -start_incremental
set new_insts {}
foreach group $groups {
  lassign $group net iterms
  set master [[[$net getFirstOutput] getInst] getMaster]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [pin_of $iterm]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  # The resizer appends a number to the names that it is given.
  insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_buffer_ -net_name eco_clock_net_
  set new_net [[lindex $iterms 0] getNet]
  set new_driver [$new_net getFirstOutput]
  if {$new_net eq $net || $new_driver eq "NULL" || ![string match eco_clock_buffer_* [[$new_driver getInst] getName]]} {
    error "insert_buffer put no buffer between [$net getName] and its far registers"
  }
  set new_inst [$new_driver getInst]
  $new_net setSigType CLOCK
  dict set rerouted [$net getName] $net
  dict set rerouted [$new_net getName] $new_net
  dict set new_insts [$new_inst getName] $new_inst
  puts $summary [format "%s (%s) at (%.1f, %.1f) drives %d registers of %s: %s" [$new_inst getName] [$master getName] \
    $x $y [llength $iterms] [$net getName] [join [lmap iterm $iterms {[$iterm getInst] getName}] " "]]
}
set buffers [dict size $new_insts]
if {$buffers} {
  legalize $new_insts
}

# HOLD
# On the extracted wires: R8's route stage repaired hold on global-route
# estimates to a 15 ps margin, and the extracted fast corner then read
# -66.0 ps. The new buffers' nets are routed globally first, every net is
# estimated from those routes, and the extracted parasitics are then read
# over them. The leaf nets that gave registers to a new buffer keep their
# old extracted wires until the reroute, and the nets that the repair
# changes are estimated afresh from their global routes.
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# No congestion report: given with -end_incremental, the router wrote it
# to a file with a garbled name in the working directory.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
read_extracted eco_routed.spef
puts $summary [slack_line "after the clock buffers, extracted wires:"]

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# SLEW
# R16b's sign-off read 15 data pins over the 320 ps slew limit at SS (worst
# _19154_/C1 at 373.2 ps), on nets that neither the route stage's repair on
# global-route estimates nor this step had reached. The repair here sees the
# extracted wires, and aims below the limit by the margin (in percent), since
# every net is routed again below. It runs ahead of the hold repair, as it
# makes paths faster. On global-route estimates it stopped on R16b with
# RSZ-0074 (a net whose incremental route reached one of its two pins), so
# the nets that it changes are estimated from placement, and routed
# globally before the hold repair.
estimate_parasitics -placement
read_extracted eco_routed.spef
set slew_before [sta::max_slew_violation_count]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
puts $summary [format "slew repair on extracted wires: %d pins over the limit before, %d after (margin %s%%)" \
  $slew_before [sta::max_slew_violation_count] $::env(ECO_SLEW_MARGIN)]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
read_extracted eco_routed.spef
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# The repair can leave endpoints short (RSZ-0064): at R8's route stage it
# stopped at -57.5 ps, on the scan input of a merge register behind a far
# leaf. Each endpoint still under the margin gets one more of
# the repair's own hold buffers in front of its pin in each round, unless
# its setup slack at the slow corner is under the setup guard.
set hold_cell [lindex [get_lib_cells */$::env(HOLD_CELL)] 0]
set guard $::env(HOLD_SETUP_GUARD)
for {set round 1} {$round <= $::env(HOLD_ROUNDS)} {incr round} {
  set short {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      dict set short [get_full_name $pin] $pin
    }
  }
  set inserted 0
  dict for {name pin} $short {
    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0]
    if {$setup ne "" && [get_property $setup slack] < $guard} {
      puts $summary [format "hold round %d: %s left short, setup slack %.1f ps" $round $name [get_property $setup slack]]
      continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold_ -net_name eco_hold_net_
    incr inserted
  }
  puts $summary "hold round $round: [dict size $short] endpoints under the margin, $inserted buffers"
  if {$inserted == 0} {
    break
  }
}
# The repair may also size cells, which then move and lose their wires
# like the buffers that it adds.
set hold_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_hold $name] || [dict get $before_hold $name] ne [[$inst getMaster] getName]} {
    dict set hold_insts [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
if {[dict size $hold_insts]} {
  legalize $hold_insts
}
puts $summary "[dict size $hold_insts] cells added or sized by the hold repair"

# MARKED NETS
# The nets that the last detailed route left markers on are routed again as
# well. Their pins do not change, so they keep their global-route guides.
set report $result_dir/reports/route_drc.rpt
if {[file exists $report]} {
  set channel [open $report]
  foreach name [regexp -all -inline {net:\S+} [read $channel]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      set net [$block findNet [string range $name 4 end]_net]
    }
    if {$net eq "NULL"} {
      error "$report names $name, which the database does not hold"
    }
    dict set rerouted [$net getName] $net
  }
  close $channel
}

# REROUTE
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "[dict size $rerouted] nets to reroute"
global_route -end_incremental -allow_congestion

# The detailed router assigns tracks to every net of the die however few
# have changed: on R15's routed database a trial of this step stopped in its
# first attempt on DRT-1231 (u_merge.gen_bank[1].gen_slot[1].data_q[199]_reg/SE,
# a pin beside no change), and its second attempt held 10,809 violations
# at 80% of the first pass, as a whole route does. So, as in the bank's ECO
# step, every net is routed again from the guides that the route stage left
# and the incremental global route renewed.
dict for {name flag} $routed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name $net
}

# As in the bank's ECO step, the non-default rule is taken off every net
# that is not rerouted, and set back after the run.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
set_thread_count $::env(ECO_THREADS)
foreach note [eco_detailed_route $result_dir rerouted] {
  puts $summary $note
}
set_thread_count 4
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}

# CHECKS
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed route left $violations violations, listed in reports/eco_route_drc.rpt"
}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL"} {
    error "[$net getName] lost its wires"
  }
}
# Written before the report's extraction, which reorders the wires.
write_db $result_dir/eco.odb
extract eco_route_top.spef
puts $summary [slack_line "rerouted, extracted:"]
if {$buffers} {
  set shifts [lmap iterm [dict keys $arrival_before] {
    expr {[clock_arrival $iterm] - [dict get $arrival_before $iterm]}
  }]
  puts $summary [format "the buffered registers' clock arrivals moved by %.1f to %.1f ps (slowest corner, extracted)" \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
report_check_types -max_slew -max_capacitance -violators > $result_dir/reports/eco_route_electrical.rpt
puts $summary "[sta::max_slew_violation_count] pins over the slew limit (rerouted, extracted; reports/eco_route_electrical.rpt)"
lassign [worst_slew [leaf_sinks]] worst_after where_after
puts $summary [format "%d clock buffers, worst register clock slew %.1f ps at %s, was %.1f ps (slowest corner, extracted)" \
  $buffers $worst_after $where_after $worst_before]
close $summary
if {$worst_after > $worst_before} {
  error "the buffers made the worst clock slew worse"
}
