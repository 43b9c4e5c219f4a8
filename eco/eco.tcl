source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

source [file join $flow_dir .. common timing.tcl]
read_db $final_dir/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $project_dir/build/eco/$design
file mkdir $results_dir $eco_dir

# CHANGE
# The D input of each register is ANDed with the registered rst_n, so that
# the memory wrappers' chip and read enables are cleared in reset.
set eco_registers {
  u_window.g_history[0].u_history.chip_enable
  u_window.g_history[1].u_history.chip_enable
  u_window.g_history[2].u_history.chip_enable
  u_window.u_coefficients.chip_enable
  u_spectrogram.u_buffer_low.chip_enable
  u_spectrogram.u_buffer_high.chip_enable
  u_statistics.u_trace.read_enable
  u_statistics.u_mask.read_enable
}
set eco_cell AND2x2_ASAP7_75t_R

# RELEASED DATABASE
proc cells {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $result
}

proc connections {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set result [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $result
}

proc wires {block} {
  set result [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set result [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
    }
  }
  return $result
}

proc pins {block} {
  set result [list [[$block getDieArea] ll] [[$block getDieArea] ur]]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend result [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $result
}

set released_cells [cells $block]
set released_connections [connections $block]
set released_wires [wires $block]
set released_pins [pins $block]

# RESET NETS
# The registered rst_n is the reset register's QN after an odd number of
# inverters, through any number of buffers.
set reset_nets {}
set visited [dict create]
set pending [list [list [[[$block findInst {reset_n$_DFF_P_}] findITerm QN] getNet] 1]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  if {!$inverted} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
}
puts "eco: [llength $reset_nets] nets carry the registered rst_n"

# MACRO PIN ACCESS
# The routing stage's blockages over the macro pin columns, put back for as
# long as the router runs.
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_layer]
set access_layer [[$pin_layer getUpperLayer] getUpperLayer]
set access_tracks [[$block findTrackGrid $access_layer] getGridX]
set half_width [expr {[$access_layer getWidth] / 2}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box yMin] [$box yMax]]
    }
  }
  dict for {key span} $columns {
    lassign $key left right
    lassign $span low high
    foreach x $access_tracks {
      if {$x >= $left && $x <= $right} {
        lappend pin_blockages [odb::dbObstruction_create $block $access_layer \
          [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high]
      }
    }
  }
}

# FILL BY ROW
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}

# A window for a new cell starts or ends at the edge of a fill cell and is
# covered by fill alone. The nearest to the pin is taken, where each fill cell
# beyond the first and any fill to put back count as a site farther.
proc fill_window {pin_x pin_y width height reach site} {
  global fill_rows removed_fills
  set best {}
  dict for {y cells} $fill_rows {
    if {abs($y + $height / 2 - $pin_y) > $reach} {
      continue
    }
    set cells [lmap cell $cells {
      lassign $cell left right inst
      if {abs($left - $pin_x) > $reach || [dict exists $removed_fills $inst]} {
        continue
      }
      set cell
    }]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      foreach step {1 -1} {
        set run {}
        set covered 0
        set edge {}
        for {set index $first} {$index >= 0 && $index < $count} {incr index $step} {
          lassign [lindex $cells $index] left right inst
          if {$edge ne {} && $edge != ($step > 0 ? $left : $right)} {
            break
          }
          set edge [expr {$step > 0 ? $right : $left}]
          lappend run $inst
          incr covered [expr {$right - $left}]
          if {$covered >= $width} {
            break
          }
        }
        if {$covered < $width} {
          continue
        }
        lassign [lindex $cells $first] left right
        set x [expr {$step > 0 ? $left : $right - $width}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
        set cost [expr {$distance + $site * ([llength $run] - 1 + ($covered > $width))}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $run $distance]
        }
      }
    }
  }
  return $best
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EDITS
# Each new cell goes into fill beside its register, and its second input
# joins the reset net with the pin nearest to the register's D.
global_route -start_incremental

set master [[ord::get_db] findMaster $eco_cell]
set width [$master getWidth]
set height [$master getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {20 * $height}]          ;# each way from the D pin
set removed_fills [dict create]
set added {}
set touched_nets {}
set changed_pins {}
foreach register $eco_registers {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] registers named $register"
  }
  set register_inst [lindex $matches 0]
  set data_pin [$register_inst findITerm D]
  set data_net [$data_pin getNet]
  lassign [pin_center $data_pin] pin_x pin_y

  set reset_net {}
  foreach net $reset_nets {
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$reset_net eq {} || $distance < $reset_distance} {
        set reset_net $net
        set reset_distance $distance
      }
    }
  }

  set window [fill_window $pin_x $pin_y $width $height $reach $site]
  if {$window eq {}} {
    error "eco: no fill wide enough near $register"
  }
  lassign $window cost x y fills distance
  set fill_names {}
  foreach fill $fills {
    dict set removed_fills $fill [$fill getName]
    lappend fill_names [$fill getName]
  }

  set index [llength $added]
  set inst [odb::dbInst_create $block $master eco_reset_$index]
  $inst setOrient [[lindex $fills 0] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_reset_d_$index]
  $data_pin disconnect
  $data_pin connect $net
  [$inst findITerm A] connect $data_net
  [$inst findITerm B] connect $reset_net
  [$inst findITerm Y] connect $net
  lappend added $inst
  lappend changed_pins [$register_inst getName]/D
  foreach net [list $data_net $reset_net $net] {
    if {$net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
  puts [format "eco: %s D %s: %s at (%.3f %.3f), %.2f um from D, in place of %s; reset %s, %.2f um from D" \
    [$register_inst getName] [$data_net getName] [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($distance) / $dbu}] $fill_names [$reset_net getName] [expr {double($reset_distance) / $dbu}]]
}

# PLACEMENT
# Every other cell is locked while the placer runs, so that only the new
# cells could move, and gets its status back after.
dict for {fill name} $removed_fills {
  odb::dbInst_destroy $fill
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set locations [lmap inst $added {$inst getLocation}]
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $added location $locations {
  if {[$inst getLocation] ne $location} {
    puts "eco: [$inst getName] moved from $location to [$inst getLocation]"
  }
}

# FILL
filler_placement -prefix ECO_FILLER_ $fill_cells
set fill_added {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    lappend fill_added [$inst getName]
  }
}
global_connect

# ROUTE
set rerouted 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

set_thread_count $router_thread_count
file delete $results_dir/8_eco_drc.rpt
detailed_route -or_seed $router_seed -output_drc $results_dir/8_eco_drc.rpt
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas
  detailed_route -or_seed $router_seed -output_drc $results_dir/8_eco_drc.rpt
  set antenna_violations [check_antennas]
}
set_thread_count $thread_count
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECKS
set router_violations 0
if {[file exists $results_dir/8_eco_drc.rpt]} {
  set drc_report [open $results_dir/8_eco_drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
}
puts "eco: $router_violations violations left by the router, $antenna_violations antenna violations"
if {$router_violations > 0 || $antenna_violations > 0} {
  error "eco: the route is not clean"
}
check_wiring
check_placement

# Only the removed fill may be gone, no cell of the release may have moved,
# and only the eight D pins may be on other nets.
set cells_now [cells $block]
dict for {name cell} $released_cells {
  if {$name ni [dict values $removed_fills] && (![dict exists $cells_now $name] || [dict get $cells_now $name] ne $cell)} {
    error "eco: cell $name moved or went"
  }
}
set connections_now [connections $block]
dict for {pin net} $released_connections {
  if {$pin ni $changed_pins && (![dict exists $connections_now $pin] || [dict get $connections_now $pin] ne $net)} {
    error "eco: pin $pin left net $net"
  }
}
if {[pins $block] ne $released_pins} {
  error "eco: the pins or the outline changed"
}

# The router may move the wires of nets beside the touched ones, but no
# clock wire.
set touched_names [lmap net $touched_nets {$net getName}]
set wires_now [wires $block]
set moved {}
dict for {name signature} $released_wires {
  if {$name ni $touched_names && (![dict exists $wires_now $name] || [dict get $wires_now $name] ne $signature)} {
    lappend moved $name
  }
}
puts "eco: the router moved the wires of [llength $moved] nets that were not touched: [lrange $moved 0 19]"
foreach name $moved {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    error "eco: the router moved the wires of clock net $name"
  }
}

# SAVE
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/final.v

# TIMING REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 8_eco
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/8_eco_limits.rpt
report_checks -through [get_pins eco_reset_*/Y] -path_delay min_max -group_path_count 16 -format full_clock -digits 1 \
  > $results_dir/8_eco_paths.rpt
report_design_area

set slacks {}
foreach {corner side} {slow max slow min fast min} {
  set worst {}
  foreach path [find_timing_paths -through [get_pins eco_reset_*/Y] -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  lappend slacks [format %.1f $worst]
}
puts "eco: through the new cells, setup slack [lindex $slacks 0] ps at slow, hold slack [lindex $slacks 1] ps at slow\
 and [lindex $slacks 2] ps at fast"

# SUMMARY
# The removed fill cells are exceptions to a check of unchanged placement.
puts "eco: fill removed: [lsort [dict values $removed_fills]]"
puts "eco: fill added: $fill_added"
puts "eco: [llength $added] cells added, [dict size $removed_fills] fill cells removed and [llength $fill_added] added,\
 [expr {[llength $touched_nets] - $rerouted}] new nets routed and $rerouted routed again, $router_violations router violations"
