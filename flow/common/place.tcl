# TIMING SETUP
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/3_pdn.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# CONSTRAINED OBJECTS
# The timer warns of a name that matches nothing and reads on, which would leave
# that constraint out. The warnings are caught here and stop the stage.
foreach sdc $sdc_files {
  tee -variable sdc_messages [list read_sdc $sdc]
  set missing [regexp -all -inline -line {^.* not found\..*$} $sdc_messages]
  if {$missing ne {}} {
    error "constraints: names in $sdc that match nothing ([llength $missing]): [join $missing {; }]"
  }
}

# UNCONSTRAINED ENDPOINTS
# The chains are stitched after global placement. Until then the scan inputs of
# the flops are open, and at the top the partitions' scan outputs have no timing
# arcs, so open SI pins and those scan output ports are let through.
set block [ord::get_db_block]
set unstitched_scan [dict create]
if {!$scan_chains_stitched} {
  foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      dict set unstitched_scan [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  if {$scan_outputs_without_arcs} {
    foreach bterm [$block getBTerms] {
      if {[lindex [split [$bterm getName] {[}] 0] eq $scan_out_port} {
        dict set unstitched_scan [$bterm getName] 1
      }
    }
  }
}

tee -variable setup_messages -quiet {check_setup -unconstrained_endpoints -verbose}
set reported 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_messages -> reported
set listed 0
set unconstrained {}
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    incr listed
    if {![dict exists $unstitched_scan $endpoint]} {
      lappend unconstrained $endpoint
    }
  }
}
if {$listed != $reported || ($reported == 0 && [string trim $setup_messages] ne {})} {
  error "constraints: cannot read the check of unconstrained endpoints: [lindex [split $setup_messages \n] 0]"
}

puts [format "constraints: %d unconstrained endpoints, %d of them on unstitched scan chains" \
  $reported [expr {$reported - [llength $unconstrained]}]]
if {$unconstrained ne {}} {
  error "constraints: unconstrained endpoints ([llength $unconstrained]): [join [lrange $unconstrained 0 19] { }]"
}

# MACROS
set core [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set track_lists [dict create]
set macro_faults {}
set checked_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is $status, not fixed"
    continue
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend macro_faults "$name is turned [$inst getOrient], not one of $macro_orientations"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    lappend macro_faults "$name is off the manufacturing grid"
  }

  # A signal pin must be centred on a track of its layer, or the router has to
  # jog to reach it.
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis Y
      set twice_centre [expr {[$pin_box yMin] + [$pin_box yMax]}]
    } else {
      set axis X
      set twice_centre [expr {[$pin_box xMin] + [$pin_box xMax]}]
    }
    set key "[$layer getName] $axis"
    if {![dict exists $track_lists $key]} {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        error "macros: no tracks on [$layer getName] for the pins of $name"
      }
      dict set track_lists $key [lsort -integer -unique [$grid getGrid$axis]]
    }
    if {$twice_centre % 2 != 0 ||
        [lsearch -sorted -integer -exact [dict get $track_lists $key] [expr {$twice_centre / 2}]] < 0} {
      lappend off_track "[$mterm getName] ([$layer getName])"
    }
  }
  if {$off_track ne {}} {
    lappend macro_faults "$name has [llength $off_track] pins off their tracks, first [lindex $off_track 0]"
  }

  foreach other $checked_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  lappend checked_macros $inst
}
puts "macros: [llength $checked_macros] fixed macros checked"
if {$macro_faults ne {}} {
  error "macros: [join $macro_faults {; }]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_design_area

# SUPPLY PINS
set open_supply_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {set supply $power_net}
      GROUND {set supply $ground_net}
      default {continue}
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend open_supply_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supply_pins ne {}} {
  error "supply: pins on no net or the wrong one ([llength $open_supply_pins]): [join [lrange $open_supply_pins 0 19] { }]"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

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
foreach inst [$block getInsts] {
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
write_verilog $results_dir/4_place.v

# CONGESTION ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $results_dir/4_place_congestion.rpt
