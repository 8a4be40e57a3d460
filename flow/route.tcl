source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/cts.odb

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

# The lower layers keep a quarter of their tracks for pin access. M5 and up
# carry the crossings over the SRAMs, which block M1 to M4, and the same
# derating there left the global router with overflow over the data SRAMs.
set_global_routing_layer_adjustment M2-M4 $::env(LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$top_layer $::env(UPPER_ADJUSTMENT)
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# A few crowded edges are left to the detailed router, which clears them in
# its first passes. More than CONGESTION_LIMIT stop the run here, and the
# congestion report then holds the crowded tiles for the DRC viewer. The
# router writes the report only when overflow is left.
proc check_congestion {report} {
  if {![file exists $report]} {
    return
  }
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "global route: $edges congested edges left to detailed routing ($report)"
  if {$edges > $::env(CONGESTION_LIMIT)} {
    error "global route left $edges congested edges"
  }
}

file delete $result_dir/reports/route_congestion.rpt $result_dir/reports/route_congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $result_dir/reports/route_congestion.rpt -verbose
check_congestion $result_dir/reports/route_congestion.rpt

# REPAIR ON ROUTED PARASITICS
# The constraints are read only now, so that the register that stands for
# the mean clock arrival is picked on routed clock wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# The margins cover the step from global-route estimates to extracted wires,
# which left 10 pins up to 43 ps over the 320 ps slew limit.
# The hold buffers and their legalization move wires again. On the top (R11)
# one round left setup at -171.1 ps on a net into bank 0 and hold at
# -13.4 ps, so a second round repairs on the rerouted nets. A round that finds
# nothing to repair changes nothing.
for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $result_dir/reports/route_congestion_repair.rpt
  check_congestion $result_dir/reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "repair round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
check_placement -verbose

foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/groute_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/groute_hold_$corner.rpt
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so nothing can be repaired. A violation would come from a changed LEF and
# stops the run.
if {[check_antennas -report_file $result_dir/reports/route_antennas.rpt]} {
  error "antenna violations after global route"
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $result_dir/reports/route_drc.rpt -drc_report_iter_step 4 -output_maze $result_dir/logs/route_maze.log -verbose 1
set_thread_count 4

set violations [drt::detailed_route_num_drvs]
write_db $result_dir/route.odb
puts "detailed route: $violations violations, listed in reports/route_drc.rpt"
