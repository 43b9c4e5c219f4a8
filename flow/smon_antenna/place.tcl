source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

# TIMING SETUP
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/3_pdn.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_design_area

# TIMING REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format full -digits 1 \
  > $results_dir/4_place_paths.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/4_place_limits.rpt

# Worst setup slack for each pair of units, named by the first level of the flat
# instance names, over the endpoints within the margin.
set unit_slack [dict create]
set unit_count [dict create]
set unit_failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $unit_path_count -endpoint_path_count 1 \
    -slack_max $unit_slack_margin] {
  set units {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set point_name [string map {\\ {}} [get_full_name $point]]
    if {![regexp {^(.*)/[^/]+$} $point_name -> inst_name]} {
      lappend units port
    } elseif {[string first . $inst_name] >= 0} {
      lappend units [lindex [split $inst_name .] 0]
    } elseif {[get_property [get_cells -of_objects $point] ref_name] in $macro_masters} {
      lappend units $inst_name
    } else {
      lappend units top
    }
  }
  set key [join $units " -> "]
  set slack [get_property $path slack]
  if {![dict exists $unit_slack $key] || $slack < [dict get $unit_slack $key]} {
    dict set unit_slack $key $slack
  }
  dict incr unit_count $key
  dict incr unit_failing $key [expr {$slack < 0}]
}
set unit_report [open $results_dir/4_place_units.rpt w]
puts $unit_report [format "%-36s %9s %9s %9s" "from -> to" "worst ps" "< margin" failing]
foreach key [lsort [dict keys $unit_slack]] {
  puts $unit_report [format "%-36s %9.1f %9d %9d" $key [dict get $unit_slack $key] [dict get $unit_count $key] \
    [dict get $unit_failing $key]]
}
close $unit_report

# VT SHARE
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

# SAVE
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def

# CONGESTION ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $results_dir/4_place_congestion.rpt

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
write_timing_model -library_name ${design}_ss $results_dir/${design}_ss.lib
