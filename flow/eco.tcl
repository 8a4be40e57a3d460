source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/route.odb
set block [ord::get_db_block]

# CORNERS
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

source $platform_dir/setRC.tcl
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M4 $::env(LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$top_layer $::env(UPPER_ADJUSTMENT)
set_dont_use $dont_use_cells

# NET NAMES
# As at the final stage, a net named like an instance is renamed, or it
# loses its SPEF entry.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

# EXTRACTED TIMING
# The repair works on the routed wires' own parasitics, which the estimates
# of global routing missed by several picoseconds on the worst paths.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $result_dir/eco_routed.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
foreach corner {SS FF} {
  read_spef -corner $corner $result_dir/eco_routed.spef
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

set summary [open $result_dir/reports/eco_summary.rpt w]
puts $summary [slack_line "routed:"]

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# REPAIR
# A cell only takes another threshold flavor of itself, whose pins and shapes
# are the same, so no wire moves. The footprint match of the resizer still
# sized buffers up (BUFx4f to BUFx6f), so the moves are named.
# Routing the changed nets again on the routed database left the old wires
# in place beside the new ones (1.7 million violations in the first pass).
# The global router must track the swapped cells, or the swap crashes in
# its callback (signal 11 in addDirtyNet). It drops the detailed wires of
# every net that it marks, so this session only chooses the swaps, and
# flow/eco_apply.tcl sets them on the routed database read afresh.
global_route -start_incremental
# Its last-gasp pass sized AO221x1 up to AO221x2 on B9 despite the sequence,
# so that pass is skipped.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap -skip_last_gasp

# SLEW
# The swaps above are chosen for setup alone. On B7 one RVT inverter left
# three pins of its net 3.5 ps over the slew limit at SS, so the driver of
# every net over the limit takes its SLVT flavor, whose footprint is the same.
proc slew_violators {} {
  set pins {}
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_pins [slew_violators]
foreach pin $slew_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "no cell drives the net of $pin"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    replace_cell [$inst getName] ${base}SL
  }
}
# Pins still over the limit go to the summary rather than stop the step, so
# that the bank reaches sign-off, whose electrical check judges them. On B9
# two pins were left after the swaps, and the stop left the bank without
# views.
set slew_left [slew_violators]
if {[llength $slew_left]} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  puts $summary "slew: [llength $slew_left] pins stay over the limit after the SLVT swaps:\n$report"
}

set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $before [$inst getName]]} {
    error "the repair added [$inst getName]"
  }
  lassign [dict get $before [$inst getName]] name width height
  if {$name ne [$master getName]} {
    if {$width != [$master getWidth] || $height != [$master getHeight]} {
      error "[$inst getName] changed its footprint from $name to [$master getName]"
    }
    lappend changed "[$inst getName] [$master getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the repair removed cells"
}

set channel [open $result_dir/eco_swaps.txt w]
puts -nonewline $channel [join [lmap line $changed {expr {"$line\n"}}] ""]
close $channel
puts $summary "eco: [llength $changed] cells take another master of the same footprint"
puts $summary [slack_line "after the swaps:"]
close $summary
