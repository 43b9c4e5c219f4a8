source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/2_scan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails and M5 straps feed the cells in the spine. M8 and M9 span the die and
# carry the supply to the spine and the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -split_cuts $stack_split_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRIDS
# The partitions' supply pins are M6 straps. M6 and M8 both run across, so the
# stacks come down from the M9 straps that cross them. The wide M6 to M7 cut of
# the power via rule stands 34 nm from the next, under the 45 nm that the rules
# ask, so it is left out.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -orient $row_orientations
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $stack_cut_pitch -dont_use_vias $wide_cut_vias \
  -split_cuts $partition_split_cuts

pdngen

# CHECK
check_power_grid -net $power_net
check_power_grid -net $ground_net

# SAVE
write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
