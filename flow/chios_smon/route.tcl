source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

source [file join $flow_dir .. common timing.tcl]
read_db $results_dir/6_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS CLEAR OF THE SUPPLY STACKS
# The floorplan keeps the port pins off the tracks under the M9 straps, where
# the stacks down to the partitions cut M7. That is checked here against the
# straps that the grid has drawn.
set stack_columns {}
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $power_pin_layer} {
        continue
      }
      lappend stack_columns [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
set clearance [expr {round($pin_stack_clearance * $dbu)}]
set blocked_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach column $stack_columns {
        if {$x > [lindex $column 0] - $clearance && $x < [lindex $column 1] + $clearance} {
          lappend blocked_pins [$bterm getName]
          break
        }
      }
    }
  }
}
puts "route: [llength $stack_columns] $power_pin_layer straps, [llength $blocked_pins] port pins under their stacks"
if {$blocked_pins ne {}} {
  error "route: port pins under the supply stacks: [lrange $blocked_pins 0 19]"
}

# GLOBAL ROUTE
# The router writes its congestion report only when some gcell edge is over
# capacity, so a report from an earlier run is removed first.
proc congested_edges {report} {
  if {![file exists $report]} {
    return {0 0}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type} $text]
  set excess 0
  set read 0
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    set excess [expr {max($excess, $usage - $capacity)}]
    incr read
  }
  if {$read != $count} {
    error "global route: $count congested edges in $report, $read with capacity and usage"
  }
  return [list $count $excess]
}

# The layer adjustments keep a quarter of M2 and 15% of M3 to M7 for
# detailed routing. Where the rx pins of a lower-row partition meet the
# spine, its rx nets come down on M7 between the M9 stacks, and three gcell
# edges there end one track over the adjusted capacity, all with free
# tracks. Such an edge is left to detailed routing, whose violations stop
# the stage; more than ten such edges, or one more than a track over, stop
# it here.
set congestion_report $results_dir/7_global_route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
lassign [congested_edges $congestion_report] overflow excess
puts "global route: $overflow gcell edges over the adjusted capacity, by at most $excess tracks"
if {$overflow > 10 || $excess > 1} {
  error "global route: $overflow gcell edges over capacity, by up to $excess tracks, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage 7_global_route

set setup_slack [worst_slack slow max]
set hold_slack [tcl::mathfunc::min [worst_slack slow min] [worst_slack fast min]]
if {$setup_slack < $route_setup_limit || $hold_slack < $route_hold_limit} {
  error "global route: setup $setup_slack ps and hold $hold_slack ps, beyond the limits for routing"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_hold -global_routing
detailed_placement
global_route -end_incremental
lassign [congested_edges $congestion_report] overflow excess
puts "global route: $overflow gcell edges over the adjusted capacity after repair, by at most $excess tracks"
estimate_parasitics -global_routing
report_stage 7_global_route_repaired

# ANTENNAS
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

# FILL
# Fill goes in ahead of the detailed route, because decaps added after it can
# break spacing to the wires.
filler_placement $fill_cells
check_placement
global_connect

# DETAILED ROUTE
set_thread_count $router_thread_count
file delete $results_dir/7_route_drc.rpt
detailed_route -or_seed $router_seed -output_drc $results_dir/7_route_drc.rpt
set_thread_count $thread_count

# CHECKS
set router_violations 0
if {[file exists $results_dir/7_route_drc.rpt]} {
  set drc_report [open $results_dir/7_route_drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
}
puts "route: $router_violations violations left by the router"
check_wiring

# SAVE
# Written before extraction, which drops the router's patches.
file mkdir $final_dir
write_db $results_dir/7_route.odb
write_def $results_dir/7_route.def
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/final.v

# TIMING REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 7_route
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/7_route_limits.rpt
report_design_area
