# SCAN REORDER AFTER THE TREE
# Sourced by cts.tcl once the tree is built and legalized, before the timing
# repair. The chains were stitched by location before there was a tree, so
# neighbours on a chain often hang from different leaves. A shift path has
# no logic to absorb the skew between two leaves, and each leaf change then
# takes hold buffers. Here each chain keeps its flops, its lockup latches and
# the two ends of every stretch between them, and the flops in between are
# regrouped so that chain neighbours share a leaf. The leaves are visited in
# the order of their mean position along the old chain, so that the chain
# still runs through its own part of the die.

set scan_order_file $result_dir/scan_chains.txt
set scan_order_out $result_dir/reports/scan_order_cts.txt

# Clock port of each chain member, as the stitching listed it.
proc read_scan_order {file} {
  set listed {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    # Names hold escaped brackets, so the line is split, not read as a list.
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 3} {
      error "unreadable line in $file: $line"
    }
    lassign $words chain port name
    dict lappend listed $chain [list $port $name]
  }
  close $channel
  return $listed
}

# Whether a pin takes the chain: a scan flop's SI, a lockup latch's D or the
# scan output buffer's input.
proc is_chain_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
    || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
    || [string match scan_out_buffer_* [$inst getName]]}]
}

# The one chain pin that a net reaches, directly or through buffers that
# the placement's repair put on the link, with those buffers.
proc chain_load {net} {
  set found {}
  set frontier [list [list $net {}]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net path
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_chain_pin $iterm]} {
        lappend found [list $iterm $path]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [list [lindex [output_nets $inst] 0] [concat $path [list $inst]]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "a chain link from net [$net getName] reaches [llength $found] chain pins"
  }
  return [lindex $found 0]
}

proc output_net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Number of neighbours on a list of flops that hang from different clock nets.
proc leaf_changes {flops} {
  set changes 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[[[lindex $flops $k] findITerm CLK] getNet] ne [[[lindex $flops [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

set listed [read_scan_order $scan_order_file]
set order_channel [open $scan_order_out w]
set removed_buffers 0
set changes_before 0
set changes_after 0
dict for {chain members} $listed {
  # WALK
  # The chain is read from the netlist and must match the stitching's list.
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stretches {{}}
  set walked {}
  while {1} {
    lassign [chain_load $net] iterm buffers
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match scan_out_buffer_* $name]} {
      break
    }
    if {[string match scan_lockup_* $name]} {
      lappend walked [list lockup $name]
      lappend stretches {}
      set net [output_net_of $inst Q]
      continue
    }
    lappend walked [list {} $name]
    set current [lindex $stretches end]
    lappend current [list $inst $buffers]
    lset stretches end $current
    set net [output_net_of $inst QN]
  }
  if {[llength $walked] != [llength $members]} {
    error "chain $chain: [llength $walked] members in the netlist, [llength $members] in $scan_order_file"
  }
  foreach step $walked entry $members {
    if {[lindex $step 1] ne [lindex $entry 1]} {
      error "chain $chain: the netlist has [lindex $step 1] where $scan_order_file has [lindex $entry 1]"
    }
  }

  # REGROUPING
  set new_stretches {}
  foreach stretch $stretches {
    set flops [lmap entry $stretch {lindex $entry 0}]
    incr changes_before [leaf_changes $flops]
    if {[llength $flops] < 3} {
      lappend new_stretches $flops
      incr changes_after [leaf_changes $flops]
      continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]
    set groups {}
    set index 0
    foreach flop [lrange $flops 1 end-1] {
      incr index
      dict lappend groups [[$flop findITerm CLK] getNet] [list $index $flop]
    }
    set keyed {}
    dict for {leaf entries} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
      if {$leaf eq $first_leaf} {
        set mean -1.0
      } elseif {$leaf eq $last_leaf} {
        set mean [expr {double([llength $flops])}]
      }
      lappend keyed [list $mean $entries]
    }
    set order [list $first]
    foreach group [lsort -real -index 0 $keyed] {
      foreach entry [lsort -integer -index 0 [lindex $group 1]] {
        lappend order [lindex $entry 1]
      }
    }
    lappend order $last
    lappend new_stretches $order
    incr changes_after [leaf_changes $order]

    # REWIRING
    # Every flop after the first takes its SI from its new predecessor's QN.
    # Buffers left without a load on the old links are removed; the repair
    # that follows buffers the new links as timing asks.
    foreach entry [lrange $stretch 1 end] {
      set flop [lindex $entry 0]
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[$old getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set upper [[lindex [input_pins $driver] 0] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed_buffers
        set old $upper
      }
    }
    for {set k 1} {$k < [llength $order]} {incr k} {
      [[lindex $order $k] findITerm SI] connect [output_net_of [lindex $order [expr {$k - 1}]] QN]
    }
  }

  # ORDER FILE
  set ports [dict create]
  foreach entry $members {
    dict set ports [lindex $entry 1] [lindex $entry 0]
  }
  set lockups [lmap step $walked {expr {[lindex $step 0] eq "lockup" ? [lindex $step 1] : [continue]}}]
  foreach stretch $new_stretches lockup [concat $lockups {{}}] {
    foreach flop $stretch {
      puts $order_channel "$chain [dict get $ports [$flop getName]] [$flop getName]"
    }
    if {$lockup ne ""} {
      puts $order_channel "$chain lockup $lockup"
    }
  }
}
close $order_channel
puts [format "scan reorder: %d leaf changes along the chains before, %d after; %d link buffers removed" \
  $changes_before $changes_after $removed_buffers]
