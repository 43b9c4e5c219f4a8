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

# PARTITION PIN PIECES
# A stack that stands over a joint between two pieces of a partition's supply
# pin is cut in two, so every joint must lie between the straps of its net.
set block [ord::get_db_block]
set joints_under_straps 0
foreach net_name [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $power_pin_layer} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set pieces {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        lappend pieces [list [$rect xMin] [$rect xMax] [$rect yMin]]
      }
    }
    set wests {}
    foreach piece $pieces { dict set wests [lindex $piece 0],[lindex $piece 2] 1 }
    foreach piece $pieces {
      lassign $piece west east row
      if {![dict exists $wests $east,$row]} continue
      foreach strap $straps {
        if {$east >= [lindex $strap 0] && $east <= [lindex $strap 1]} {
          puts "pdn: [$inst getName] $net_name pin joint at [expr {$east / double([$block getDbUnitsPerMicron])}] um lies under a $net_name strap"
          incr joints_under_straps
        }
      }
    }
  }
}
if {$joints_under_straps > 0} {
  error "pdn: $joints_under_straps partition pin joints lie under supply straps"
}
puts "pdn: every partition pin joint lies between the straps of its net"

# CHECK
check_power_grid -net $power_net
check_power_grid -net $ground_net

# SAVE
write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
