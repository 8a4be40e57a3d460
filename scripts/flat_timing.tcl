source flow/kit.tcl

# DRAFT INPUTS
# Run in openroad on a placed database when a level has no routed netlist yet.
# The parasitics are placement estimates, so the timing is a draft.
if {[info exists ::env(DRAFT_DATABASE)]} {
  read_db $::env(DRAFT_DATABASE)
  read_kit_liberty SS
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # A placed database from before the flow renamed them still holds nets
  # named like an instance, which cost those nets their SPEF entries.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
      $net rename [$inst getName]_net
    }
  }

  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical_only} {
      lappend physical_only [$master getName]
    }
  }
  write_verilog -remove_cells $physical_only $::env(DRAFT_NETLIST)
  estimate_parasitics -placement -spef_file $::env(DRAFT_SPEF)
  exit
}

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(REPORT_DIR)
set path_count $::env(PATH_COUNT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

# WARNINGS BY MESSAGE NUMBER
proc warnings {text} {
  set counts {}
  foreach {line number} [regexp -all -inline -line {^Warning:? (\d+)} $text] {
    dict incr counts $number
  }
  foreach {line number} [regexp -all -inline -line {^\[WARNING STA-(\d+)\]} $text] {
    dict incr counts $number
  }
  return $counts
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# LIBERTY
# The bank is linked from its netlist, so its own timing view is never read.
suppress_msg 1212
foreach library [concat [kit_liberty $corner] [macro_liberty]] {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes fmc_top
foreach bank $banks {
  set instance [get_cells $bank]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "fmc_bank"} {
    error "$bank is not a linked fmc_bank"
  }
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set bank_cells [get_cells -filter "is_hierarchical == 0" u_bank0/*]
record link cells [llength $leaf_cells] bank_cells [llength $bank_cells]

# PARASITICS
# The top goes first. A bank read with -path adds its half of each boundary
# net to the net that the top already holds, and a later read of the top
# would drop those halves again, so each file is read exactly once.
set text [captured {read_spef $::env(TOP_SPEF)}]
foreach bank $banks {
  append text [captured [list read_spef -path $bank $::env(BANK_SPEF)]]
}
set spef_warnings [warnings $text]
set out [open $report_dir/spef_warnings.txt w]
puts $out $text
close $out
record spef_warnings [expr {[llength $spef_warnings] ? [tcl::mathop::+ {*}[dict values $spef_warnings]] : 0}] {*}$spef_warnings

# CONSTRAINTS
set clocks $::env(CLOCKS)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set clock_pins {}
if {$::clock_tree_built} {
  # Hide the banks' clock while the SDC picks its reference register, so that
  # the top's port budgets count from the top's own registers as at sign-off.
  foreach bank $banks {
    foreach pin [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend clock_pins $pin
      }
    }
  }
  set_disable_timing $clock_pins
}
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind a gate untimed in shift. The test inputs
# are therefore held at their loads, and the gates' SE pins stay free.
proc hold_except_gates {port value} {
  set pending [list [list [get_nets $port] $value]]
  set held 0
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        lappend pending [list [get_nets [get_full_name $pin]] $level]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[string match ICG* $master]} {
        continue
      } elseif {[regexp {^(BUF|HB)} $master] && [llength $output]} {
        lappend pending [list $output $level]
      } elseif {[string match INV* $master] && [llength $output]} {
        lappend pending [list $output [expr {1 - $level}]]
      } else {
        set_case_analysis $level $pin
        incr held
      }
    }
  }
  return $held
}

# The SDC picks its reference register right after its case analysis, so in
# shift the test inputs are held at their loads while it is read. Held at the
# ports instead, they would stop the clock at every gate, and the reference
# would come from the ungated registers alone (on R18b, rf_req_write_reg at SS,
# whose clock comes about 10 ps before the func reference's), while sign-off's
# timer passes the clock through the gates in shift and takes the same
# reference as in func.
proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return [lsort $found]
}
rename set_case_analysis sdc_case_analysis
proc set_case_analysis {value objects} {
  set tested [names $objects]
  if {$::mode eq "shift" && $value == 1 && [llength $tested] && [llength [lsearch -all -inline -not -regexp $tested {^(scan_en|test_mode)$}]] == 0} {
    foreach port $tested {
      record held $port [hold_except_gates $port 1]
    }
  } else {
    sdc_case_analysis $value $objects
  }
}
set text [captured {read_sdc $::env(TOP_SDC)}]
rename set_case_analysis {}
rename sdc_case_analysis set_case_analysis
if {[llength $clock_pins]} {
  unset_disable_timing $clock_pins
}

# The top's SDC derates only its own SRAMs. The banks' SRAMs have the same
# typical-only Liberty and take the same 10%.
append text [captured {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
}]

# A placed level has no tree, so a draft keeps every clock ideal, the routed
# bank's too.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set sdc_warnings [warnings $text]
record sdc_warnings [expr {[llength $sdc_warnings] ? [tcl::mathop::+ {*}[dict values $sdc_warnings]] : 0}] {*}$sdc_warnings
record clocks $clocks
foreach {key pin} [array get ::clock_arrival::chosen] {
  record reference [lindex [split $key ,] 0] [get_full_name $pin]
}

# CHECKS
set text [captured {report_parasitic_annotation -report_unannotated}]
set out [open $report_dir/annotation.rpt w]
puts $out $text
close $out
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial

# Unread inputs and unloaded outputs have no wire, so only a loaded driver counts.
set loaded 0
set names {}
regexp {unannotated drivers\.\n(.*?)(?:Found|$)} $text -> names
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "annotation report names $name, which is neither a pin nor a port"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
record annotation unannotated $unannotated loaded $loaded partial $partial

set text [captured {check_setup -verbose}]
set out [open $report_dir/check_setup.rpt w]
puts $out $text
close $out
record check_setup [llength [regexp -all -inline -line {^Warning: .*} $text]]

# SLACK
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  record $name wns [format %.2f $worst] tns [format %.2f $total] violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/$name.rpt
}

# BANK BOUNDARY
set boundary {}
foreach bank $banks {
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    record crossing $name [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/crossing_$name.rpt
}

# CLOCK ARRIVAL AT PORT REGISTERS
# Each register counts with the midpoint of its early and late arrival. Ideal
# clocks give no arrival worth recording.
proc register_clocks {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_cells -of_objects $pin]
    if {![dict exists $::core_registers [get_full_name $instance]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

proc arrival_group {name pins} {
  set times {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lappend times [expr {($late + $early) / 2.0}]
  }
  if {![llength $times]} {
    record arrival $name 0 - - -
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  record arrival $name [llength $times] [format %.2f [tcl::mathfunc::min {*}$times]] \
    [format %.2f $mean] [format %.2f [tcl::mathfunc::max {*}$times]]
}

if {!$::clock_tree_built} {
  record end
  close $summary
  exit
}

set ::core_registers {}
foreach instance [all_registers -clock clk -cells] {
  dict set ::core_registers [get_full_name $instance] 1
}
set other_ports {clk apb_pclk rst_n apb_presetn scan_en test_mode scan_in* scan_out* apb_*}
set port_inputs [get_ports -filter "direction == input" *]
set port_outputs [get_ports -filter "direction == output" *]
foreach pattern $other_ports {
  foreach port [get_ports $pattern] {
    set port_inputs [lsearch -all -inline -not -exact $port_inputs $port]
    set port_outputs [lsearch -all -inline -not -exact $port_outputs $port]
  }
}
arrival_group top_ports [concat \
  [register_clocks [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled]] \
  [register_clocks [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled]]]
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en test_mode} || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  arrival_group $bank [concat \
    [register_clocks [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]] \
    [register_clocks [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]]]
  arrival_group $bank/facing [concat \
    [register_clocks [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]] \
    [register_clocks [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]]]
}
report_clock_skew > $report_dir/clock_skew.rpt

record end
close $summary
