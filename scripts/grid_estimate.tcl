source flow/kit.tcl

# Static drop estimate for the top's grid, for choosing straps; sign-off's ir
# check is the measure. Run in openroad from the checkout:
#   PLACED=build/fmc_top/place.odb GRID=<grid commands or "kept"> OUT=<prefix> openroad -exit scripts/grid_estimate.tcl
# GRID holds add_pdn_* commands like those of flow/pdn_top.tcl, which replace
# the database's own grid. On R10's placement and grid this read 4.29% on
# VDD where sign-off read 4.26%.
read_db $::env(PLACED)
read_kit_liberty SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$::env(GRID) ne "kept"} {
  pdngen -ripup
  source $::env(GRID)
  pdngen
}

# SHEET RESISTANCES
set_kit_sheet_resistance

# LOAD
# Each bank at its signed-off power (B8: 52.4 mW) and each SRAM at 4.8 mW,
# as in the sign-off power run of R10. The top's cells at an input activity
# of 0.1, and the typical supply.
set bank_power [expr {[info exists ::env(BANK_MW)] ? $::env(BANK_MW) : 52.4}]
set sram_power [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : 4.8}]
create_clock -name clk -period 1000 [get_ports clk]
set_power_activity -input -activity 0.1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fmc_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_power / 1000.0}]
  } elseif {[string match fakeram* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power / 1000.0}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# BUMPS
# One feed a bump, strap-wide, on the M9 strap of its net nearest the bump
# array's column: VDD at x = 13.08 + 40k, y = 20 + 40k; VSS at x = 9.08 + 40k,
# y = 40 + 40k. The net's own pins are dropped, since the solver feeds a net
# over all of them.
proc vertical_straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique $found]
}

set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set m9 [$tech findLayer M9]
foreach {net first_x rows} {VDD 13.08 {20 60 100 140} VSS 9.08 {40 80 120 160}} {
  set straps [vertical_straps $net]
  set supply [$block findNet $net]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
  set bumps 0
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + 40}]} {
    set want [expr {round($x * $dbu)}]
    set best ""
    foreach strap $straps {
      lassign $strap low high
      set centre [expr {($low + $high) / 2}]
      if {$best eq "" || abs($centre - $want) < abs([lindex $best 0] - $want)} {
        set best [list $centre [expr {$high - $low}]]
      }
    }
    lassign $best centre width
    if {abs($centre - $want) > 6 * $dbu} {
      continue
    }
    foreach y $rows {
      set y [expr {$y * $dbu}]
      odb::dbBox_create $pin $m9 [expr {$centre - $width / 2}] [expr {$y - $width / 2}] \
        [expr {$centre + $width / 2}] [expr {$y + $width / 2}]
      incr bumps
    }
  }
  $pin setPlacementStatus FIRM
  puts "$net: $bumps bumps"
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)_$net.csv
}
