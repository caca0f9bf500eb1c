source flow/common/platform.tcl
set_thread_count 4

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/2_2_pins.odb

# supplies
source flow/common/supplies.tcl
connect_supplies
set_voltage_domain -power VDD -ground VSS

# grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps share one pitch, and the
# M6 straps are the block's supply pins, where the cluster's M7 straps land.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen connects the supplies again and warns once for each wrapper cell,
# which connect_supplies has already joined.
suppress_message ODB 383
pdngen

write_db $design_dir/2_3_pdn.odb
write_abstract_lef -bloat_occupied_layers $design_dir/brezice_tile.lef
