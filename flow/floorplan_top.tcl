source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_kit_lef
read_lef $::env(BANK_DIR)/abstract/fmc_bank.lef
read_kit_liberty SS
read_verilog $result_dir/synth.v
link_design fmc_top
read_sdc_strict $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Instances of one master whose name matches, in name order.
proc instances_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name in $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# OUTLINE
# Four banks in a row with 5 um to the north, west and east edges and 10 um
# channels set the width. The strip below them holds the top logic and its
# five SRAMs. The core stands 1.08 um inside the west, south and east edges,
# so that straps end short of the edge pins.
lassign [size_of fmc_bank] bank_width bank_height
set edge_margin 5.0
set bank_channel 10.0
set strip_height 80.0
set row_height 0.27
set core_margin [expr {4 * $row_height}]
set die_width [expr {2 * $edge_margin + 4 * $bank_width + 3 * $bank_channel}]
set core_rows [expr {int(ceil(($strip_height + $bank_height + $edge_margin - $core_margin) / $row_height))}]
set die_height [expr {$core_margin + $core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
set bank_y [expr {$die_height - $edge_margin - $bank_height}]
set x $edge_margin
foreach name [instances_of fmc_bank u_bank* 4] {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width + $bank_channel}]
}

# TRANSLATION SRAMS
# The TLB stands in the middle of the strip just above the host pins. As in
# the bank, pairs face each other across a channel (R180 and MX), with
# address and control at the bottom towards the host input registers and
# read data at the top towards the compare and the distribution bus.
lassign [size_of fakeram7_128x64] tlb_width tlb_height
set tlb_channel 12.0
set tlb_y [expr {$core_margin + 10.0}]
set x [expr {$die_width / 2 - 2 * $tlb_width - $tlb_channel}]
foreach name [instances_of fakeram7_128x64 *u_xlate* 4] orientation {R180 MX R180 MX} gap [list $tlb_channel 0 $tlb_channel 0] {
  place_macro -macro_name $name -location [list $x $tlb_y] -orientation $orientation
  set x [expr {$x + $tlb_width + $gap}]
}

# WRITE DATA SRAM
# East of the TLB, low in the strip, pins facing west. The top's March engine
# checks all five SRAMs with one expected-data bit, and with this SRAM at the
# east end that bit and the compare took 1.05 ns across the die. The remote
# port registers at the east edge now take its read data through a whole
# cycle instead.
lassign [size_of fakeram7_64x256] write_width write_height
set write_channel 25.0
set write_x [expr {$x + $write_channel}]
set write_y [expr {$core_margin + 2.0}]
place_macro -macro_name [instances_of fakeram7_64x256 *u_wdb* 1] -location [list $write_x $write_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows in the channels and margins beside the banks are removed. The
# legalizer had filled the 4 um margin east of bank 3 with the remote port
# buffers and their hold buffers, which the port column region kept out of
# the strip, and global routing then overflowed there on 2,700 edges with no
# horizontal track.
set macro_halo $::env(MACRO_HALO)
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round(($bank_y - $macro_halo) * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "rows removed beside the banks: $removed_rows"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set buses {}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  dict lappend buses $bus [$bterm getName]
}

proc interface_pins {buses patterns} {
  set pins {}
  foreach pattern $patterns {
    dict for {bus bits} $buses {
      if {[string match $pattern $bus]} {
        lappend pins {*}[lsort -dictionary $bits]
      }
    }
  }
  return $pins
}

# Spreads pins evenly over a stretch of one edge, on tracks of the given
# layers in turn, in the order given.
proc place_edge_pins {pins edge from to layers} {
  global die_width
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
  set pitch [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset track_pitch
    set along [expr {$offset + round(($from + $index * $pitch - $offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      south { place_pin -pin_name $pin -layer $layer -location [list $along 0.096] -pin_size {0.024 0.192} }
      west { place_pin -pin_name $pin -layer $layer -location [list 0.096 $along] -pin_size {0.192 0.032} }
      east { place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - 0.096}] $along] -pin_size {0.192 0.032} }
    }
    incr index
  }
  return [llength $pins]
}

# Host pins sit on the south edge under the TLB, remote fabric pins on the
# east edge and everything else on the west edge, all within the strip. The
# host request's control pins come first and together, since host_req_ready
# follows host_req_write and host_req_addr[7:6] within the cycle.
set placed 0
set host_pins [interface_pins $buses {host_req_valid host_req_ready host_req_write host_req_addr host_req_tag host_req_wmask
  host_req_wdata host_rsp_*}]
# The clock enters in the middle of the host pins, under the centre of the
# registers. From the west edge it took five wire buffers (175 ps at SS) to
# reach the root, and a port path's hold check pays the derates on all of it.
set host_pins [linsert $host_pins [expr {[llength $host_pins] / 2}] clk]
set host_span [expr {0.3 * [llength $host_pins]}]
incr placed [place_edge_pins $host_pins south [expr {($die_width - $host_span) / 2}] [expr {($die_width + $host_span) / 2}] M5]

set strip_from [expr {$core_margin + 1.0}]
set strip_to [expr {$core_margin + $strip_height - 2.0}]
incr placed [place_edge_pins [interface_pins $buses {rf_req_* rf_fill_*}] east $strip_from $strip_to {M4 M6}]
incr placed [place_edge_pins [interface_pins $buses {rst_n walk_req_* walk_rsp_* sd_req_* sd_ack_* apb_* scan_en test_mode scan_in scan_out}] \
  west $strip_from $strip_to {M4 M6}]
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports belong to no interface"
}

write_db $result_dir/floorplan.odb
