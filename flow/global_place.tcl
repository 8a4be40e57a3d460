source flow/kit.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/scan.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)

# PARASITIC ESTIMATES
# Clock nets are estimated on M5, which the tree will use, instead of the
# platform's average clock layer.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# With ROUTABILITY_DRIVEN set, the placer also spreads cells where its own
# routing estimate overflows.
set placement_options {}
if {[info exists ::env(ROUTABILITY_DRIVEN)] && $::env(ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement -timing_driven {*}$placement_options -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $result_dir/global_place.odb
