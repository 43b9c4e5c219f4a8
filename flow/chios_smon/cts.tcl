source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

source [file join $flow_dir .. common timing.tcl]
read_db $results_dir/5_stitch.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints

set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches is buffered. test_mode is held by case analysis,
# which the port buffering passes by, so it gets its buffer by hand.
buffer_ports -inputs -outputs
foreach port $case_ports {
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins -of_objects [get_nets $port] -filter "direction == input"] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
detailed_placement

# TREE
# The partitions' timing views give the delay from their clock pin to their
# registers, and the tree builder counts it: each partition pin is reached that
# much ahead of the top's registers, so the spine registers beside a partition
# are clocked with the registers inside it.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1

# PARTITION ARRIVALS
# The delay from a partition's clock pin to its registers at the pin's slew,
# from the max_clock_tree_path table of its timing view.
proc view_insertion {lib_file slew} {
  global partition_clock_pin
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$partition_clock_pin\")" $text]
  set arc_at [string first max_clock_tree_path $text $pin_at]
  set table {cell_rise\((\w+)\)\s*\u007b\s*values\("([^"]+)"\)}
  if {$pin_at < 0 || $arc_at < 0 || ![regexp -start $arc_at $table $text -> template values]} {
    error "clock: no max_clock_tree_path on $partition_clock_pin in $lib_file"
  }
  set axis {lu_table_template\(TEMPLATE\)\s*\u007b[^\u007d]*index_1\("([^"]+)"\)}
  if {![regexp [string map [list TEMPLATE $template] $axis] $text -> index]} {
    error "clock: no template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] low high
  lassign [lrange $delays $i [expr {$i + 1}]] low_delay high_delay
  return [expr {$low_delay + ($slew - $low) / ($high - $low) * ($high_delay - $low_delay)}]
}

# Mean of the early and late arrival of a rising clock at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Each partition's registers against the top's registers that launch into its
# inputs or capture its outputs.
set arrival_faults {}
foreach corner {slow fast} libs [list $macro_libs $fast_macro_libs] {
  foreach partition_cell [get_cells -filter "ref_name == $partition"] {
    set name [get_full_name $partition_cell]
    set clock_pin [get_pins $name/$partition_clock_pin]
    set data_inputs [get_pins -of_objects $partition_cell -filter "direction == input"]
    set data_inputs [lsearch -all -inline -not -exact [lmap pin $data_inputs {get_full_name $pin}] $name/$partition_clock_pin]
    set neighbours {}
    set outputs [get_pins -of_objects $partition_cell -filter "direction == output"]
    foreach cell [concat [get_fanin -to $data_inputs -startpoints_only -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -only_cells]] {
      if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
        lappend neighbours [get_full_name $cell]
      }
    }
    set neighbours [lsort -unique $neighbours]
    set times {}
    foreach cell $neighbours {
      lappend times [clock_arrival [get_pins $cell/CLK] $corner]
    }
    if {$times eq {}} {
      error "clock: no top register talks to $name"
    }
    set spine [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slew [get_property $clock_pin slew_max_rise]
    set inside [expr {[clock_arrival $clock_pin $corner] + [view_insertion [lindex $libs 0] $slew]}]
    puts [format "clock: %-6s %-5s registers %6.1f ps, %3d spine registers beside it %6.1f ps (%+.1f)" \
      $corner $name $inside [llength $neighbours] $spine [expr {$spine - $inside}]]
    if {abs($spine - $inside) > $partition_arrival_limit} {
      lappend arrival_faults "$name at $corner"
    }
  }
}
if {$arrival_faults ne {}} {
  error "clock: spine registers clocked more than $partition_arrival_limit ps off the partition's registers: $arrival_faults"
}

# NORTH OUTPUTS
# No rows reach the north edge, so the output strip stands at the top of the
# spine below its ports and takes its branch from the tree like the rest. A
# branch that is early in time would take its lead from the axis_tready and
# trig_in budgets, and the port budgets allow the strip only the port skew
# limit off the mean arrival.
foreach corner {slow fast} {
  set all {}
  set north {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set time [clock_arrival $pin $corner]
    lappend all $time
    if {[string match $north_cells [get_full_name $cell]]} {
      lappend north $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set early [tcl::mathfunc::min {*}$north]
  set late [tcl::mathfunc::max {*}$north]
  puts [format "clock: %-6s mean register arrival %.1f ps, north outputs %.1f to %.1f ps" $corner $mean $early $late]
  if {$mean - $early > $north_arrival_limit || $late - $mean > $north_arrival_limit} {
    error "clock: north outputs clocked more than $north_arrival_limit ps off the mean at $corner"
  }
}
report_stage 6_cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

pad_hold -placement
detailed_placement
check_placement

# TIMING REPORT
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_cts_limits.rpt
report_design_area

# SAVE
write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
