source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

# THE TOP'S THRESHOLD SWAPS
# Chooses cells on the setup paths of the extracted top that take their SLVT
# flavor, whose pins and shapes are the same, so that no wire moves. The
# bank's step lets the resizer choose (flow/eco.tcl); on R8's routed top that
# ran for an hour and then sized a gate up (AND4x1 to AND4x2). Here each
# round takes the paths below the margin at SS, worst first, and swaps every
# RVT or LVT gate on them whose output keeps hold slack at both corners. A
# swap whose output pin then falls under the hold floor goes back. This
# session only writes the list; flow/eco_apply.tcl sets it on the routed
# database read afresh, and the top's routing step reads that database.
read_db $result_dir/route.odb
set block [ord::get_db_block]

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

# As in the extracting session, a net named like an instance is renamed,
# so that the SPEF's names match.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set spef $result_dir/eco_routed.spef
if {![file exists $spef]} {
  error "$spef is missing: the extracting session runs first"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set margin $::env(ECO_SETUP_MARGIN)
# Hold slack that a gate's output keeps for it to be swapped, and the floor
# under which a swap goes back (ps).
set hold_guard 25.0
set hold_floor 10.0

proc worst {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

proc slack_line {label} {
  return [format "%s SS setup %.1f hold %.1f FF setup %.1f hold %.1f" $label \
    [worst SS max] [worst SS min] [worst FF max] [worst FF min]]
}

set summary [open $result_dir/reports/eco_summary.rpt w]
puts $summary [slack_line "routed:"]
set hold_start [expr {min([worst SS min], [worst FF min])}]

set swapped {}
set cells {}
for {set round 0} {$round < 12 && [worst SS max] < $margin} {incr round} {
  # The output pins on the paths come first, in one pass: a slack query of
  # the other corner searches again and frees the paths (signal 6 in
  # Path::prevArc when the two were mixed).
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 3000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set candidates {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $candidates $name] || [dict exists $swapped $name]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set cells $name $cell
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
      continue
    }
    if {[get_property $pin slack_min] < $hold_guard} {
      continue
    }
    dict set candidates $name [list $master ${base}SL $pin]
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry old new pin
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
      error "no master $new for $name"
    }
    replace_cell [dict get $cells $name] $new
  }
  # The incremental update after the swaps read -422.7 ps at SS on the
  # bank's routed database, where a session that made the same swaps and
  # then timed afresh read +5.1, so timing is updated in full.
  sta::find_timing_cmd 1
  # Swaps that took a gate's output under the hold floor go back.
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry old new pin
    if {[get_property $pin slack_min] < $hold_floor} {
      replace_cell [dict get $cells $name] $old
      dict unset candidates $name
      incr reverted
    }
  }
  if {$reverted} {
    sta::find_timing_cmd 1
  }
  set swapped [dict merge $swapped $candidates]
  puts $summary [format "round %d: %d swaps, %d taken back for hold; %s" $round \
    [expr {[dict size $candidates] + $reverted}] $reverted [slack_line "now"]]
  if {![dict size $candidates]} {
    break
  }
}

# SLEW
# As in the bank's step: the driver of each net over the slew limit takes its
# SLVT flavor, whose footprint is the same. Pins still over are listed in
# the summary for sign-off's electrical check to judge.
set slew_pins {}
sta::with_output_to_variable report {report_check_types -max_slew -violators}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend slew_pins $pin
  }
}
foreach pin $slew_pins {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    # R10: _23909_/A1 hangs on a net that a port drives, which no swap mends.
    puts $summary "slew: the net of $pin has no cell driver (a port drives it), not swapped"
    continue
  }
  # The timer's names hold brackets bare, the database's escaped, so the
  # instance is looked up through the timer and written by its database name.
  # R14 stopped here on a name with brackets.
  set cell [get_cells -of_objects $driver]
  set name [[sta::sta_to_db_inst $cell] getName]
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base] && ![dict exists $swapped $name]} {
    replace_cell $cell ${base}SL
    dict set swapped $name [list $master ${base}SL $driver]
  }
}
if {[llength $slew_pins]} {
  sta::find_timing_cmd 1
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  puts $summary "slew: [llength $slew_pins] pins over the limit before the drivers' swaps; after them:\n$report"
}

set hold_end [expr {min([worst SS min], [worst FF min])}]
if {$hold_end < min($hold_start, $hold_floor)} {
  error [format "the swaps took hold from %.1f to %.1f ps" $hold_start $hold_end]
}

set channel [open $result_dir/eco_swaps.txt w]
dict for {name entry} $swapped {
  puts $channel "$name [lindex $entry 1]"
}
close $channel
puts $summary "eco: [dict size $swapped] cells take their SLVT flavor"
puts $summary [slack_line "after the swaps:"]
close $summary
