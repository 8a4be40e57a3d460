# DETAILED ROUTE AFTER AN ECO
# The detailed route can stop with DRT-1231 on a pin beside the changed cells
# whose net kept its wires: on R10 two scan enable pins beside hold buffers,
# after 30 minutes; on B11 bist_addr[5]_reg/SE beside two moved clock pins.
# Such a net loses its wires as well, and the route runs again, three times
# at most. A route can also end with markers that its own passes do not
# clear: on B11 six shorts and three end-of-line keep-outs stayed for three
# passes, each between a rerouted clock leaf and a signal net that kept its
# wires. Every net that the report names then loses its wires too, and the
# route runs again within the same three attempts. The nets go into the
# caller's dict of rerouted nets; the notes of the retries are returned.
proc eco_detailed_route {result_dir rerouted_name} {
  upvar $rerouted_name rerouted
  set block [ord::get_db_block]
  set notes {}
  for {set attempt 1} {1} {incr attempt} {
    set route_log $result_dir/logs/eco_detailed_route_$attempt.log
    set report $result_dir/reports/eco_route_drc.rpt
    if {![catch {tee -file $route_log [list detailed_route -output_drc $report \
                                          -output_maze $result_dir/logs/eco_route_maze.log -verbose 1]} message]} {
      set violations [drt::detailed_route_num_drvs]
      if {!$violations || $attempt == 3} {
        return $notes
      }
      set channel [open $report]
      set named [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $channel]]]
      close $channel
      if {![llength $named]} {
        error "detailed route attempt $attempt left $violations violations and its report names no net"
      }
      global_route -start_incremental
      foreach name $named {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} {
          error "$report names $name, which the database does not hold"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] $net
      }
      lappend notes "detailed route attempt $attempt: $violations violations left, [llength $named] nets rerouted:\
        [join [lmap name $named {string range $name 4 end}] {, }]"
      global_route -end_incremental -allow_congestion
      continue
    }
    set channel [open $route_log]
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 3 || ![llength $stuck]} {
      error "detailed route failed in attempt $attempt: $message"
    }
    global_route -start_incremental
    foreach {line pin_name} $stuck {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin_name, which the database does not hold"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] $net
      lappend notes "detailed route attempt $attempt: no access point on $pin_name, [$net getName] rerouted"
    }
    global_route -end_incremental -allow_congestion
  }
}
