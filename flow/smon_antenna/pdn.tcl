source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/2_scan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their full width. A regfile is
# only 6 um wide, so the core straps would reach its bars through one M5 strap;
# the macro grids lay their own M5 straps at a finer pitch, joined to the bars
# below and the M6 straps above.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $block_masters $master] < 0} {
    lappend block_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $block_masters \
  -orient $macro_orientations -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_macro_m5 width] \
  -spacing [dict get $strap_macro_m5 spacing] -pitch [dict get $strap_macro_m5 pitch] -offset [dict get $strap_macro_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M4 PADS
# The generated M4 to M5 vias fill the 96 nm of a macro's supply bar, an even
# multiple of the 24 nm minimum width that the M4 rules forbid. The macros
# have no layout of their own, so the pads stand alone in the GDS. Each pad,
# one cut row high, is made one minimum width lower and stays inside the bar.
set m4_min_width [[[ord::get_db_tech] findLayer M4] getWidth]
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} {
    continue
  }
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  set enclosure [$params getYBottomEnclosure]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * $enclosure}]
  if {$height % (2 * $m4_min_width) == 0} {
    set enclosure [expr {$enclosure - $m4_min_width / 2}]
    if {$enclosure < 0} {
      error "pads: [$via getName] has no room to lower its M4 pad"
    }
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params
    puts "pads: [$via getName] M4 pad from $height to [expr {$height - $m4_min_width}] dbu"
  }
}

# CHECK
check_power_grid -net $power_net
check_power_grid -net $ground_net

# SAVE
write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
