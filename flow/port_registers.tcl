source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/scan.odb
set block [ord::get_db_block]

# EAST PORT REGISTERS
# The remote port leaves 420 ps inside the die on each side, which a
# register 250 um from its pin does not meet. The registers that drive an
# east output, straight or through up to two inverters or buffers (a flop
# with only QN, and the buffer that synthesis puts before a port whose net is
# also read inside), therefore go to a column along the east edge, with the
# arbiter's write payload registers.
proc driving_register {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  if {[[$bterm getBBox] xMin] < [[$block getDieArea] xMax] - 1000} {
    continue
  }
  set register [driving_register [$bterm getNet]]
  if {$register ne ""} {
    dict set registers [$register getName] $register
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_rarb.out_*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}
# The first gate behind each east input (the register enable that
# rf_req_ready drives, for one) joins them, or the placer leaves it between
# the column and the logic that feeds the registers.
set gates 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getBBox] xMin] < [[$block getDieArea] xMax] - 1000} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $inst
      incr gates
    }
  }
}

# The gates between an east input and the D pins of the column's registers
# join them too. On R5's tree rf_req_ready reached rf_req_addr[7:6] through
# three gates that synthesis had merged with the arbiter's pick, which stood
# 100 um away, and missed setup by 41 ps.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

proc input_nets {inst} {
  return [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
}

set east_reach {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [[$bterm getBBox] xMin] >= [[$block getDieArea] xMax] - 1000} {
    lappend frontier [$bterm getNet]
  }
}
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [combinational $inst] && ![dict exists $east_reach [$inst getName]]} {
        dict set east_reach [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

set cone_gates 0
dict for {name register} $registers {
  if {![[$register getMaster] isSequential]} {
    continue
  }
  set data [$register findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set frontier [list [$data getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![combinational [$driver getInst]] || ![dict exists $east_reach [[$driver getInst] getName]]} {
        continue
      }
      set inst [$driver getInst]
      if {![dict exists $registers [$inst getName]]} {
        dict set registers [$inst getName] $inst
        incr cone_gates
      }
      lappend next {*}[input_nets $inst]
    }
    set frontier $next
  }
}

if {[dict size $registers] < 300} {
  error "only [dict size $registers] east port registers found"
}

set core [$block getCoreArea]
set column_width [expr {int($::env(PORT_COLUMN) * 1000)}]
set strip_top [expr {[$core yMin] + int($::env(PORT_COLUMN_HEIGHT) * 1000)}]
set region [odb::dbRegion_create $block east_port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $column_width}] [$core yMin] [$core xMax] $strip_top
set group [odb::dbGroup_create $region east_port_registers]
dict for {name inst} $registers {
  $group addInst $inst
}
puts "east port registers and gates: [dict size $registers] ($gates gates behind the inputs, $cone_gates in front of the registers) in a column of $::env(PORT_COLUMN) um"

# FILL DATA REGISTERS
# The fill data registers drive all four banks. Beside their pins on the east
# edge they stood 560 um from bank 0's fill pins, a path that missed setup by
# 61.5 ps on R12's global route, and their inputs took about 1,200 hold
# buffers within 20 um of the pins (R11, R12), the densest tile of the die.
# They go to a column FILL_COLUMN um in from the east edge, where the wire
# from the pins covers their hold and both paths fit in the cycle.
set fill_registers {}
foreach bterm [$block getBTerms] {
  if {![string match rf_fill_data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$iterm isInputSignal] && ![dict exists $registers [$inst getName]]} {
      dict set fill_registers [$inst getName] $inst
    }
  }
}
if {[dict size $fill_registers] != 256} {
  error "expected 256 fill data registers on rf_fill_data, found [dict size $fill_registers]"
}
set fill_x [expr {[$core xMax] - int($::env(FILL_COLUMN) * 1000)}]
set fill_region [odb::dbRegion_create $block fill_data_registers]
$fill_region setRegionType INCLUSIVE
odb::dbBox_create $fill_region [expr {$fill_x - 10000}] [$core yMin] [expr {$fill_x + 10000}] $strip_top
set fill_group [odb::dbGroup_create $fill_region fill_data_registers]
dict for {name inst} $fill_registers {
  $fill_group addInst $inst
}
puts "fill data registers: [dict size $fill_registers] in a column 20 um wide, $::env(FILL_COLUMN) um from the east edge"

# HOST REQUEST READY
# host_req_ready follows host_req_write and host_req_addr[7:6] within the
# cycle and has 170 ps inside the die. On T15 its gates stood away from the
# pins (-38.9 ps), so its cone, back to its registers, is kept in a box
# beside the host request's control pins.
set ready_net [[$block findBTerm host_req_ready] getNet]
set control {}
set frontier [list $ready_net]
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    dict set control [$inst getName] $inst
    if {[combinational $inst]} {
      lappend next {*}[input_nets $inst]
    }
  }
  set frontier $next
}
set pin_x {}
foreach name {host_req_valid host_req_ready host_req_write host_req_addr[6] host_req_addr[7]} {
  lappend pin_x [[[$block findBTerm $name] getBBox] xMin]
}
set half_width [expr {int($::env(HOST_CONTROL_WIDTH) * 500)}]
set middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set host_region [odb::dbRegion_create $block host_control]
$host_region setRegionType INCLUSIVE
odb::dbBox_create $host_region [expr {$middle - $half_width}] [$core yMin] [expr {$middle + $half_width}] \
  [expr {[$core yMin] + int($::env(HOST_CONTROL_HEIGHT) * 1000)}]
set host_group [odb::dbGroup_create $host_region host_control]
dict for {name inst} $control {
  $host_group addInst $inst
}
puts "host_req_ready cone: [dict size $control] cells in a box of $::env(HOST_CONTROL_WIDTH) x $::env(HOST_CONTROL_HEIGHT) um"

# INPUT PORT BUFFERS
# Timing-driven global placement buffers a port's long net at the far end and
# leaves the port to drive the wire to it. On R15 the rf_fill_data inputs
# crossed up to 157 um to a buffer beside the fill column, through the
# input's driving cell alone: 324 ps of slew at the port, 158.7 ps on that
# wire and 240 ps of slew at the register, where setup missed by 20.7 ps at
# SS. 142 input ports had a load beyond 40 um. Each data input of the remote
# fabric, the shootdown and the walker therefore gets a buffer on the row
# beside its pin, fixed there, which then drives the long wire. buffer_ports
# leaves a port alone that already drives a single buffer. The resizer may
# size a buffer up in place, so each stands where the largest buffer would
# also fit (on a first try one grew over the tap beside it, DPL-0033).
set port_buffer_pattern {^(rf_|sd_|walk_)}
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set die [$block getDieArea]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}]
}
set rows [$block getRows]
set port_buffers 0
set far 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp $port_buffer_pattern [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {$pin_x < ([$die xMin] + [$die xMax]) / 2}]
  # Rows that reach the core's edge on the pin's side, since macros cut
  # others short, nearest the pin first; on each row the first free site
  # from the edge inward.
  set edge_rows [lmap row $rows {
    set box [$row getBBox]
    expr {($west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]) < 1000 ? $row : [continue]}
  }]
  set by_distance [lsort -integer -index 0 [lmap row $edge_rows {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row
  }]]
  set width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getWidth]
  set height [$port_buffer_master getHeight]
  set placed 0
  foreach pair [lrange $by_distance 0 7] {
    set row [lindex $pair 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      set x [expr {$west ? [$box xMin] + $step * $site : [$box xMax] - $width - $step * $site}]
      set free 1
      foreach other $occupied {
        if {[overlaps $other $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set net [$bterm getNet]
      set inst [odb::dbInst_create $block $port_buffer_master input_port_buffer_$port_buffers]
      set out [odb::dbNet_create $block input_port_net_$port_buffers]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $out
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      incr port_buffers
      set placed 1
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no free site for the buffer of [$bterm getName] within eight rows and 200 sites of its pin"
  }
}
puts [format "input port buffers: %d (%s), fixed beside their pins, at most %.1f um away" $port_buffers \
  $::env(PORT_BUFFER) [expr {$far / 1000.0}]]

write_db $result_dir/scan.odb
