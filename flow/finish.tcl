source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

# The top's last timing ECO (flow/eco_fix_top.tcl) writes fix.odb; the bank
# finishes its ECO step's database.
read_db $result_dir/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco.odb"}]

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

# FILL
# Plain filler of each threshold flavor, since the placer matches a gap's
# implant to its neighbours. The kit's decap cells carry first-metal shapes
# that the routed wires were not kept clear of.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every row must be covered from end to end by cells, taps and fill.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical_only} {
    lappend physical_only [$master getName]
  }
}
if {$cell_area != $row_area} {
  error [format "rows are %.1f um2, cells cover %.1f um2" [expr {$row_area / 1e6}] [expr {$cell_area / 1e6}]]
}

# NET NAMES
# A net named like an instance makes the netlist illegal Verilog and costs
# the net its SPEF entry, so such a net takes a _net suffix. The scan
# stitching names its scan-enable buffers and their nets alike.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

# DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches.
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $physical_only $result_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners take the same
# SPEF. Each corner must read it by name, or the fast corner keeps no
# parasitics of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $result_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $result_dir/final.spef
}

# The port budgets follow the mean clock arrival on the extracted tree. The
# SPEF is read again after the SDC because a load set later is not timed
# until then.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
foreach corner {SS FF} {
  read_spef -corner $corner $result_dir/final.spef
}

# REPORTS
set summary [open $result_dir/reports/final_summary.rpt w]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $result_dir/reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $result_dir/reports/final_hold_$corner.rpt
  report_clock_skew -scenes $corner > $result_dir/reports/final_clock_$corner.rpt
  report_clock_latency -scenes $corner >> $result_dir/reports/final_clock_$corner.rpt
  set scene [sta::find_scene $corner]
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/final_electrical.rpt
tee -append -quiet -file $result_dir/reports/final_summary.rpt report_design_area
