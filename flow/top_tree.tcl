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

source flow/scan_reorder.tcl
