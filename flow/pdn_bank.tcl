source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the bank's power pins. The top lands M7 vias on them
# wherever its own straps cross, so they run the full width of the bank.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAM supply pins are M4 bars across the whole macro. The core M5
# straps pass over the data SRAMs and take vias down. A tag SRAM draws
# 0.8 mW through bars only 6 um long, so it gets its own M5 straps at a
# tenth of the core pitch to keep its drop inside the bank's 1% share.
define_pdn_grid -name data_sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid data_sram -layers {M4 M5}

define_pdn_grid -name tag_sram -voltage_domains CORE -macro \
  -cells fakeram7_64x28 -halo {2 2 2 2}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# Rails that end on the die edge also come out as pin shapes on M1, M2 and
# M5. Only the M6 straps are meant as the bank's supply pins, so each supply
# pin is made anew from its M6 shapes alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept [odb::dbBPin_create $bterm]
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $::env(POWER_PIN_LAYER)} {
          odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      $kept setPlacementStatus FIRM
      odb::dbBPin_destroy $bpin
    }
  }
}

write_db $result_dir/pdn.odb
