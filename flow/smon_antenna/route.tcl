source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

source [file join $flow_dir .. common timing.tcl]
read_db $results_dir/6_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# MACRO PIN ACCESS
# Where a track of the layer above runs through a column of macro pins, the
# router drops its via there, and the via's landing breaks corner spacing to
# the macro's own supply bars (seen on the statistics mask macro). Blockages
# on such tracks along the pin columns leave those pins to planar wires.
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
puts "route: [llength $pin_blockages] [$access_layer getName] tracks blocked over macro pin columns"

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $results_dir/7_global_route_congestion.rpt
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
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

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
