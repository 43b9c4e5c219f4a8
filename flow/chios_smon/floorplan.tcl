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
# The die follows from the partition's abstract: two rows of partitions with
# plain channels between them, the spine between the rows and a margin for pins.
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set die_width [expr {2 * $core_margin + $partitions_per_row * $partition_width + ($partitions_per_row - 1) * $channel}]
set die_height [expr {2 * $core_margin + 2 * $partition_height + $spine}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $partition_width $partition_height $die_width $die_height $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  error "outline: aspect ratio $aspect outside $aspect_range"
}
if {$channel > $channel_limit} {
  error "outline: channel of $channel um above $channel_limit"
}

initialize_floorplan \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list $core_margin $core_margin [format %.3f [expr {$die_width - $core_margin}]] \
    [format %.3f [expr {$die_height - $core_margin}]]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# The first half by name fills the upper row west to east, the rest the lower
# row. The lower row is mirrored about x, so both rows face the spine with their
# pin edge and keep the same pin order.
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partition_names [$inst getName]
  }
}
set partition_names [lsort -dictionary $partition_names]
if {[llength $partition_names] != 2 * $partitions_per_row} {
  error "partitions: found [llength $partition_names], expected [expr {2 * $partitions_per_row}]"
}
set upper_y [expr {$core_margin + $partition_height + $spine}]
foreach name $partition_names {
  set index [lsearch -exact $partition_names $name]
  set row [expr {$index / $partitions_per_row}]
  set column [expr {$index % $partitions_per_row}]
  set x [expr {$core_margin + $column * ($partition_width + $channel)}]
  set y [expr {$row == 0 ? $upper_y : $core_margin}]
  set orientation [lindex $row_orientations $row]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "partitions: $name moved off its place to ([$box xMin] [$box yMin])"
  }
  puts [format "partition: %-8s %-3s %8.3f %8.3f" $name $orientation $x $y]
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

# Over the partitions the power grid drops a via stack from every M9 strap to
# each M6 strap below it, so the M7 tracks under the M9 straps are cut about
# every 2.7 um. A pin on such a track has to jog at the die edge to a free
# track, and the few free tracks between a strap pair overflowed. Pins are
# kept to the tracks between the stacks.
set stack_columns {}
set strap_width [dict get $strap_m9 width]
set strap_centre [expr {$core_margin + [dict get $strap_m9 offset]}]
while {$strap_centre - $strap_width / 2.0 < $die_width} {
  foreach centre [list $strap_centre [expr {$strap_centre + $strap_width + [dict get $strap_m9 spacing]}]] {
    lappend stack_columns [expr {$centre - $strap_width / 2.0 - $pin_stack_clearance}] \
      [expr {$centre + $strap_width / 2.0 + $pin_stack_clearance}]
  }
  set strap_centre [expr {$strap_centre + [dict get $strap_m9 pitch]}]
}

proc clear_of_stacks {x} {
  global stack_columns
  foreach {low high} $stack_columns {
    if {$x > $low && $x < $high} {
      return 0
    }
  }
  return 1
}

# Pin places from x along the edge, one pitch apart and off the stack
# columns, walking east (step 1) or west (step -1).
proc pin_places {x count step} {
  global pin_pitch track_origin track_step
  set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
  set places {}
  while {[llength $places] < $count} {
    if {[clear_of_stacks $x]} {
      lappend places $x
    }
    set x [expr {$x + $step * $pin_pitch}]
  }
  return [lsort -real $places]
}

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
  set count [llength $names]
  if {$share eq "partition"} {
    set pin_xs {}
    set rows {}
    foreach name $names {
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} {
          set box [$iterm getBBox]
          lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          lappend rows [lsearch -exact $row_orientations [[$iterm getInst] getOrient]]
        }
      }
    }
    set rows [lsort -unique $rows]
    if {[llength $pin_xs] != $count || [llength $rows] != 1} {
      error "pins: [lindex $ports 0] does not lead straight to the pins of one partition"
    }
    set centre [expr {[tcl::mathop::+ {*}$pin_xs] / $count}]
    if {$rows == 0} {
      set places [pin_places [expr {$centre - $pin_pitch}] $count -1]
    } else {
      set places [pin_places [expr {$centre + $pin_pitch}] $count 1]
    }
  } else {
    # Centred on the share once the skipped columns are known
    set target [expr {$share * $die_width}]
    set places [pin_places [expr {$target - ($count - 1) * $pin_pitch / 2.0}] $count 1]
    set shift [expr {$target - ([lindex $places 0] + [lindex $places end]) / 2.0}]
    set places [pin_places [expr {[lindex $places 0] + $shift}] $count 1]
  }
  set start [lindex $places 0]
  if {$start < [dict get $previous_end $edge] + $pin_pitch || $start < $core_margin} {
    error "pins: group at $share overlaps its western neighbour or the corner"
  }
  foreach name $names x $places {
    place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f $x] [dict get $edge_ys $edge]] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed_pins $name
  }
  dict set previous_end $edge [lindex $places end]
  puts [format "pins: %-5s %-12s %3d pins from %.3f to %.3f um" $edge [lindex $ports 0] $count \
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
