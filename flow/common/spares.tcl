# SPARE CELLS
# Groups of spare cells go into the free area after global placement, and the
# detailed placement that follows legalizes them. Grid points, rows, macros
# and the cells that a group stands beside are found by query.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box core_lx core_ly core_ux core_uy

# Rows are cut around every macro and its halo, so a point on a row is free.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The nearest point to x y that lies on a row, kept inset from the row's ends
# so that a whole group fits beside it.
proc nearest_row_point {x y} {
  global row_boxes
  set inset 2.0
  set best {}
  set best_distance 1e30
  foreach box $row_boxes {
    lassign $box lx ly ux uy
    if {$ux - $lx < 2 * $inset} {
      continue
    }
    set px [expr {min(max($x, $lx + $inset), $ux - $inset)}]
    set py [expr {($ly + $uy) / 2.0}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Worst distance from a row site to the nearest point, on sites 1 um apart.
proc worst_reach {points} {
  global row_boxes
  set worst 0.0
  foreach box $row_boxes {
    lassign $box lx ly ux uy
    set y [expr {($ly + $uy) / 2.0}]
    for {set x $lx} {$x <= $ux} {set x [expr {$x + 1.0}]} {
      set nearest 1e30
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# The least crowded point on a row within the search radius of x y, by the
# cell area in a window of 6 um around it, on a 1 um grid.
set cell_area_bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu)}] [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]]
  dict incr cell_area_bins $key [expr {[$box getDX] * [$box getDY]}]
}

proc least_crowded_point {x y radius} {
  global cell_area_bins
  set best [nearest_row_point $x $y]
  if {$radius <= 0} {
    return $best
  }
  set best_score 1e30
  for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 1.0}]} {
    for {set dy [expr {-$radius}]} {$dy <= $radius} {set dy [expr {$dy + 1.0}]} {
      set point [nearest_row_point [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$point eq {}} {
        continue
      }
      lassign $point px py
      set area 0
      for {set bx [expr {int($px) - 3}]} {$bx < int($px) + 3} {incr bx} {
        for {set by [expr {int($py) - 3}]} {$by < int($py) + 3} {incr by} {
          if {[dict exists $cell_area_bins [list $bx $by]]} {
            incr area [dict get $cell_area_bins [list $bx $by]]
          }
        }
      }
      set score [expr {$area + 1e-3 * hypot($px - $x, $py - $y)}]
      if {$score < $best_score} {
        set best_score $score
        set best $point
      }
    }
  }
  return $best
}

# GROUP POINTS
set group_points {}
set group_clocks {}
if {[info exists spare_pitch_limit]} {

  # Partition: the coarsest square grid within the pitch limit that brings
  # every site within reach once its points sit on rows.
  set side [expr {max($core_ux - $core_lx, $core_uy - $core_ly)}]
  set centre_x [expr {($core_lx + $core_ux) / 2.0}]
  set centre_y [expr {($core_ly + $core_uy) / 2.0}]
  for {set count [expr {int(ceil($side / $spare_pitch_limit))}]} {1} {incr count} {
    set pitch [expr {$side / $count}]
    set points {}
    for {set row 0} {$row < $count} {incr row} {
      for {set column 0} {$column < $count} {incr column} {
        set x [expr {$centre_x + ($column - ($count - 1) / 2.0) * $pitch}]
        set y [expr {$centre_y + ($row - ($count - 1) / 2.0) * $pitch}]
        set point [nearest_row_point $x $y]
        if {$point ne {} && [lsearch -exact $points $point] < 0} {
          lappend points $point
        }
      }
    }
    set reach [worst_reach $points]
    puts [format "spares: %d x %d grid at %.2f um, %d groups, worst site %.2f um from a group" \
      $count $count $pitch [llength $points] $reach]
    if {$reach <= $spare_reach - $spare_reach_margin} {
      break
    }
    if {$count > 12} {
      error "spares: no grid up to 12 x 12 brings every site within $spare_reach um"
    }
  }
  set group_points $points
  foreach point $points {
    lappend group_clocks $spare_clock
  }

} else {

  # Top: groups along the spine between the partition rows, and one at the
  # centre of the register bridge's APB half, each at the least crowded
  # point near its place.
  set middle [expr {($core_ly + $core_uy) / 2.0}]
  set spine_low $core_ly
  set spine_high $core_uy
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $middle} {
      set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
    }
  }
  set spine_y [expr {($spine_low + $spine_high) / 2.0}]
  set spine_pitch [expr {($core_ux - $core_lx) / $spare_spine_groups}]
  for {set index 0} {$index < $spare_spine_groups} {incr index} {
    lappend group_points [least_crowded_point [expr {$core_lx + ($index + 0.5) * $spine_pitch}] $spine_y $spare_search_radius]
    lappend group_clocks $spare_clock
  }

  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_register_group_cells {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + double($x) / $dbu}]
        set sum_y [expr {$sum_y + double($y) / $dbu}]
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    error "spares: no cell matches $spare_register_group_cells"
  }
  lappend group_points [least_crowded_point [expr {$sum_x / $found}] [expr {$sum_y / $found}] $spare_search_radius]
  lappend group_clocks $spare_register_group_clock
  puts [format "spares: %d groups on the spine at %.1f um, one at the centre of %d cells of %s" \
    $spare_spine_groups $spine_pitch $found $spare_register_group_cells]
}

# INSERTION
# Every input sits on the group's own tie cells, every output stays open, and
# the flops take the level's clock before the tree is built. Logic cells are
# dont_touch; the flops are not, because the tree builder stops on one.
set db [ord::get_db]
set site_height 0.27
set spare_count 0
set group_index 0
foreach point $group_points clock_name $group_clocks {
  set group [format spare_g%02d $group_index]
  incr group_index
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    error "spares: no net $clock_name for $group"
  }

  set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${group}_tiehi_0]
  set tie_low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${group}_tielo_0]
  set high_net [odb::dbNet_create $block ${group}_tiehi]
  set low_net [odb::dbNet_create $block ${group}_tielo]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  set members [list $tie_high $tie_low]

  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind in $spare_tied_high} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1

  # Four short rows of cells centred on the point; legalization finishes it.
  lassign $point centre_x centre_y
  set per_row [expr {int(ceil([llength $members] / 4.0))}]
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set x [expr {$centre_x + ($column - $per_row / 2.0) * 0.7}]
    set y [expr {$centre_y + ($row - 2) * $site_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  incr spare_count [llength $members]
  puts [format "spares: %s at %.2f %.2f um, %d cells, flops on %s" $group $centre_x $centre_y [llength $members] $clock_name]
}
global_connect
puts "spares: [llength $group_points] groups, $spare_count cells"
