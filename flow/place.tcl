source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/stitch.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# TIMING REPAIR
# Setup is repaired against ideal clocks here, so that the clock tree starts
# from a placement that meets the period and the tree stage only has to
# recover what skew and wires take.
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# Each stops the run: an unconstrained endpoint, an illegal macro or a supply
# pin left open. Unmatched SDC names already stopped read_sdc_strict.
if {![check_setup -verbose]} {
  error "timing setup is incomplete"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $result_dir/place.odb
write_def $result_dir/place.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $result_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $result_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/place_electrical.rpt
report_wns > $result_dir/reports/place_summary.rpt
report_tns >> $result_dir/reports/place_summary.rpt
report_worst_slack -min >> $result_dir/reports/place_summary.rpt
report_design_area >> $result_dir/reports/place_summary.rpt

# Threshold voltage mix of the logic cells, against the 32% SLVT cap. Taps,
# fill and macros are left out.
set flavor_count {L 0 R 0 SL 0}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavor_count $flavor
  }
  if {[$master isSequential]} {
    incr flop_count
  }
}
set cell_count [expr {[dict get $flavor_count L] + [dict get $flavor_count R] + [dict get $flavor_count SL]}]
set summary [open $result_dir/reports/place_summary.rpt a]
puts $summary "logic cells $cell_count, sequential $flop_count"
dict for {flavor count} $flavor_count {
  puts $summary [format "%s %d (%.1f%%)" ${flavor}VT $count [expr {100.0 * $count / $cell_count}]]
}
close $summary

# SETTINGS RECORD
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers && [$bterm getSigType] ni {POWER GROUND}} {
        lappend pin_layers $layer
      }
    }
  }
}
set chain_report [open $result_dir/reports/scan_chains.rpt]
set chains [regexp -all -line {^chain \d+} [read $chain_report]]
close $chain_report
set quoted_pin_layers [lmap layer [lsort $pin_layers] {format {"%s"} $layer}]
set settings [open $result_dir/settings.json w]
puts $settings [format {{
  "level": "%s",
  "signal_layers": ["M2", "%s"],
  "clock_layers": ["M4", "%s"],
  "pin_layers": [%s],
  "power_pin_layer": "%s",
  "macro_halo_um": %s,
  "utilization_target_pct": 56,
  "scan_chains": %d
}} [$block getName] $top_layer $top_layer [join $quoted_pin_layers {, }] $::env(POWER_PIN_LAYER) $::env(MACRO_HALO) $chains]
close $settings

# IR DROP ESTIMATE
# Static drop at the slow corner with a flat input activity of 0.2, and the
# SRAM power that the specification gives for IR analysis. A bank is fed over
# all of its M6 pins (FULL), the top from bumps on M9, with each bank at the
# power of its last sign-off run.
set macro_power {fakeram_256x128 0.003 fakeram7_64x28 0.0008 fakeram7_128x64 0.002 fakeram7_64x256 0.002}
if {[info exists ::env(BANK_POWER)]} {
  dict set macro_power fmc_bank $::env(BANK_POWER)
}
set_power_activity -input -activity 0.2
report_power > $result_dir/reports/place_power.rpt
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_kit_sheet_resistance
if {$::env(IR_SOURCE) eq "BUMPS"} {
  set_pdnsim_source_settings -bump_dx 40 -bump_dy 40
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $result_dir/reports/place_ir_$net.rpt [list analyze_power_grid -net $net -source_type $::env(IR_SOURCE)]
}
