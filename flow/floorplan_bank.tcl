source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_kit_lef
read_kit_liberty SS
read_verilog $result_dir/synth.v
link_design fmc_bank
read_sdc_strict $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA ESTIMATE
# Cells and macros are to fill 56% of the core once the bank is placed. The
# netlist grows before then: each flop becomes an SDFH, each port gets a
# buffer, and taps, endcaps and electrical repair add about 4% of the cells.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc master_area {name} {
  lassign [master_size $name] width height
  return [expr {$width * $height}]
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set scan_growth [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set port_growth [expr {[llength [$block getBTerms]] * [master_area BUFx2_ASAP7_75t_L]}]
set placed_area [expr {1.04 * ($cell_area + $scan_growth + $port_growth) + $macro_area}]

# OUTLINE
# The width is fixed by four banks and their channels across the die. The
# height is the one free size and sets the utilization. The data SRAMs stand
# flush with the north edge, and their M4 pins fall on tracks only when the
# row count above the pin strip is a multiple of 8. At the least height the
# data SRAMs stand just above the two stacked tag SRAMs and their halos.
set macro_halo $::env(MACRO_HALO)
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x28] tag_width tag_height
set row_height 0.27
set die_width 176.0
set pin_strip [expr {4 * $row_height}]
set tag_floor [expr {$pin_strip + 3.0}]
set tag_stack [expr {2 * $tag_height + 2 * $macro_halo}]
set least_rows [expr {($tag_floor + $tag_stack + $macro_halo + $data_height - $pin_strip) / $row_height}]
set needed_rows [expr {max($least_rows, $placed_area / 0.56 / $die_width / $row_height)}]
set core_rows [expr {8 * int(ceil($needed_rows / 8))}]
set die_height [expr {$pin_strip + $core_rows * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, expected at placement %.0f um2, %d core rows" \
  $cell_area $macro_area $placed_area $core_rows]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $pin_strip $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Instances of one macro inside one unit, in name order (way or byte lane).
proc unit_macros {master_name unit_pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $unit_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name in $unit_pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# DATA SRAMS
# Pins of fakeram_256x128 sit on one long edge with address and control at
# the top. MX puts them at the bottom facing west and R180 facing east, so
# D0|D1 and D2|D3 face each other across two channels and D1, D2 stand back
# to back in the middle.
set data_srams [unit_macros fakeram_256x128 *u_data* 4]
set channel_width 36.0
set side_width [expr {($die_width - 4 * $data_width - 2 * $channel_width) / 2}]
set data_y [expr {$die_height - $data_height}]

set x $side_width
foreach name $data_srams orientation {R180 MX R180 MX} gap [list $channel_width 0 $channel_width 0] {
  place_macro -macro_name $name -location [list $x $data_y] -orientation $orientation
  set x [expr {$x + $data_width + $gap}]
}
set centre_x [expr {$side_width + 2 * $data_width + $channel_width}]

# TAG SRAMS
# Two columns under D1 and D2 with their pins facing each other, so the
# compare sits between them. MX and R180 put read data at the top, towards
# the data SRAM address pins. The columns keep a band for the compare below
# the data SRAMs, or sit on the pin strip when the bank is at its least
# height. The two SRAMs of a column stand a double halo apart, since each
# needs an M6 strap of both supplies inside its own power grid.
set tag_srams [unit_macros fakeram7_64x28 *u_tag* 4]
set tag_gap 8.0
set compare_band 6.0
set lower_y [expr {max($tag_floor, $data_y - $macro_halo - $compare_band - $tag_stack)}]
set upper_y [expr {$lower_y + $tag_height + 2 * $macro_halo}]
set west_x [expr {$centre_x - $tag_gap / 2 - $tag_width}]
set east_x [expr {$centre_x + $tag_gap / 2}]
foreach name $tag_srams x [list $west_x $west_x $east_x $east_x] y [list $lower_y $upper_y $lower_y $upper_y] \
    orientation {R180 R180 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every pin is on the south edge, one interface after another. Test and BIST
# face the west end of the top strip, fill and remote queue the arbiter at
# the east end, and the clock enters in the middle.
set interfaces {
  {bist_start bist_done bist_fail bist_fail_sram}
  {scan_en test_mode scan_in scan_out}
  {req_*}
  {clk rst_n}
  {rsp_*}
  {sd_done}
  {rr_*}
  {fill_*}
}
set buses {}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  dict lappend buses $bus [$bterm getName]
}
set pins {}
foreach patterns $interfaces {
  foreach pattern $patterns {
    dict for {bus bits} $buses {
      if {[string match $pattern $bus]} {
        lappend pins {*}[lsort -dictionary $bits]
      }
    }
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $pins]}] ports belong to no interface"
}

set track_offset 0.012
set track_pitch 0.048
set first_x 2.0
set pin_pitch [expr {($die_width - 2 * $first_x) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set track [expr {round(($first_x + $index * $pin_pitch - $track_offset) / $track_pitch)}]
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
  incr index
}

write_db $result_dir/floorplan.odb
