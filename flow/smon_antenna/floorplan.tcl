source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
file mkdir $results_dir

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $start_utilization)}]
set die_width [expr {round(($core_side + 2 * $core_margin) / $width_step) * $width_step}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {round(($cell_area + $macro_area) / $start_utilization / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%, aspect %.2f" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] $aspect]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  error "outline: starting utilization $utilization outside $utilization_range"
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  error "outline: aspect ratio $aspect outside $aspect_range"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list $core_lx $core_ly [format %.3f $core_ux] [format %.3f $core_uy]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROLES
set role_count [dict create]
set macros_by_role [dict create]
foreach {role pattern} $macro_roles {
  lassign $pattern master_name name_pattern
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend names [$inst getName]
      dict incr role_count [$inst getName]
    }
  }
  dict set macros_by_role $role [lsort -dictionary $names]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && (![dict exists $role_count [$inst getName]] || [dict get $role_count [$inst getName]] != 1)} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) needs exactly one role"
  }
}

proc next_macro {role} {
  global macros_by_role
  set names [dict get $macros_by_role $role]
  if {$names eq {}} {
    error "macros: no macro left for role $role"
  }
  dict set macros_by_role $role [lrange $names 1 end]
  return [lindex $names 0]
}

proc macro_size {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro moves a macro onto the track grid of its pins, up or down. The y
# is put on that grid first, downwards, so that no macro is pushed past the core.
set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridY]
set pin_track_origin [expr {double([lindex $pin_tracks 0]) / $dbu}]
set pin_track_step [expr {double([lindex $pin_tracks 1] - [lindex $pin_tracks 0]) / $dbu}]

proc place_and_report {name x y orientation} {
  global block dbu pin_track_origin pin_track_step
  foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin_offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  set steps [expr {floor(($y + $pin_offset - $pin_track_origin) / $pin_track_step)}]
  set y [expr {$pin_track_origin - $pin_offset + $steps * $pin_track_step}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  puts [format "macro: %-45s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orientation {*}$placed]
  return $placed
}

# WEST COLUMN
set top $core_uy
set column_right $core_lx
foreach role $west_column {
  while {[dict get $macros_by_role $role] ne {}} {
    set name [next_macro $role]
    lassign [macro_size $name] width height
    set box [place_and_report $name $core_lx [expr {$top - $height}] $west_column_orientation]
    set top [expr {[lindex $box 1] - $stack_gap}]
    set column_right [expr {max($column_right, [lindex $box 2])}]
  }
}

# NORTH ROW
# A macro whose pins face west, or that stands east of one whose pins face east,
# gets a channel before it; two backs abut. The free width is shared equally by
# these channels and the room left east of the row.
set row_start [expr {$column_right + $window_channel}]
set row_names {}
set row_widths 0.0
set channel_count 1
set back_count 0
set previous {}
foreach {role orientation} $north_row {
  set name [next_macro $role]
  lappend row_names $name $orientation
  set row_widths [expr {$row_widths + [lindex [macro_size $name] 0]}]
  if {$previous ne {}} {
    if {$previous eq "R0" && $orientation eq "MY"} {
      incr back_count
    } else {
      incr channel_count
    }
  }
  set previous $orientation
}
set row_channel [expr {($core_ux - $row_start - $row_widths - $back_count * $back_gap) / $channel_count}]
puts [format "north row: %d channels of %.2f um" $channel_count $row_channel]
if {$row_channel < $least_channel} {
  error "north row: channels of $row_channel um are too narrow"
}

set x $row_start
set row_bottom $core_uy
set previous {}
foreach {name orientation} $row_names {
  if {$previous eq "R0" && $orientation eq "MY"} {
    set x [expr {$x + $back_gap}]
  } elseif {$previous ne {}} {
    set x [expr {$x + $row_channel}]
  }
  lassign [macro_size $name] width height
  set box [place_and_report $name $x [expr {$core_uy - $height}] $orientation]
  set x [lindex $box 2]
  set row_bottom [expr {min($row_bottom, [lindex $box 1])}]
  set previous $orientation
}

# EAST PAIR
lassign $east_pair west_role west_orientation east_role east_orientation
set west_name [next_macro $west_role]
set east_name [next_macro $east_role]
lassign [macro_size $east_name] east_width east_height
lassign [macro_size $west_name] west_width west_height
set pair_top [expr {$row_bottom - $row_gap}]
set east_box [place_and_report $east_name [expr {$core_ux - $east_width}] [expr {$pair_top - $east_height}] $east_orientation]
set west_box [place_and_report $west_name [expr {[lindex $east_box 0] - $spectrogram_channel - $west_width}] \
  [expr {$pair_top - $west_height}] $west_orientation]
if {min([lindex $east_box 1], [lindex $west_box 1]) - $core_ly < $south_band} {
  error "east pair: less than $south_band um left under it"
}
if {[lindex $west_box 0] < $column_right + $window_channel} {
  error "east pair: reaches into the window channel"
}

foreach {role names} $macros_by_role {
  if {$names ne {}} {
    error "macros: $names of role $role not placed"
  }
}

# TAPS AND KEEP-OUTS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# PINS
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_xs [$pin_grid getGridX]
set track_origin [expr {double([lindex $track_xs 0]) / $dbu}]
set track_step [expr {double([lindex $track_xs 1] - [lindex $track_xs 0]) / $dbu}]
set edge_ys [dict create south [expr {[lindex $pin_size 1] / 2.0}] north [expr {$die_height - [lindex $pin_size 1] / 2.0}]]

set placed_pins {}
set previous_end [dict create south 0.0 north 0.0]
foreach {edge share ports} $pin_groups {
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $port} {
        lappend bits [list -1 $bterm_name]
      } elseif {[string first "$port\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index]} {
        lappend bits [list $index $bterm_name]
      }
    }
    if {$bits eq {}} {
      error "pins: no port $port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  set start [expr {$share * $die_width - ([llength $names] - 1) * $pin_pitch / 2.0}]
  set start [expr {$track_origin + round(($start - $track_origin) / $track_step) * $track_step}]
  if {$start < [dict get $previous_end $edge] + $pin_pitch || $start < $core_margin} {
    error "pins: group at $share overlaps its western neighbour or the corner"
  }
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f $x] [dict get $edge_ys $edge]] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed_pins $name
    dict set previous_end $edge $x
    set x [expr {$x + $pin_pitch}]
  }
  puts [format "pins: %-5s %-12s %3d pins from %.3f to %.3f um" $edge [lindex $ports 0] [llength $names] \
    $start [dict get $previous_end $edge]]
}
dict for {edge end} $previous_end {
  if {$end > $die_width - $core_margin} {
    error "pins: the last group on the $edge edge runs past the corner"
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "pins: [$bterm getName] is in no group"
  }
}

# SAVE
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
