set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit/lib

# Cells excluded from mapping and repair. DFFHQx4 has no scan twin, scan
# flops, clock gates and lockup latches are placed only on purpose, and a
# latch, a falling-edge flop or an asynchronous reset in the RTL is left
# unmapped, so that synthesis stops on it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set vt_flavors {L R SL}

proc kit_liberty {corner} {
  global kit_lib_dir vt_flavors
  set files {}
  foreach flavor $vt_flavors {
    set vt [string map {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend files $kit_lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
  return $files
}

proc macro_liberty {} {
  global platform_dir
  set files {}
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeram7_64x256} {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_kit_lef {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {corner} {
  suppress_message STA 1212
  foreach lib [concat [kit_liberty $corner] [macro_liberty]] {
    read_liberty $lib
  }
  # At the top the bank is timed by its own view of the same corner.
  if {[info exists ::env(BANK_DIR)]} {
    read_liberty $::env(BANK_DIR)/abstract/fmc_bank_$corner.lib
  }
}

# Reads an SDC and stops on any name in it that matches nothing.
proc read_sdc_strict {file} {
  tee -variable messages -quiet [list read_sdc $file]
  puts $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
}

# The kit's extraction rules, in ohms a square and a cut. They stop at M7 and
# V6, so M8, M9, V7 and V8 take the values of the layers below. The technology
# LEF gives M8 and M9 far less.
proc set_kit_sheet_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
  } {
    [$tech findLayer $layer] setResistance $ohms
  }
}
