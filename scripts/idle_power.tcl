set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set scope $::env(SCOPE)
set work $::env(WORK)
set windows $::env(WINDOWS)
source flow/smon_antenna/settings.tcl

# LIBRARIES
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}

# DESIGN
read_verilog $partition_netlist
read_verilog $top_netlist
link_design chios_smon
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $design" *] {get_full_name $cell}]]

# CONSTRAINTS
set clock_tree_built 1
read_sdc constraints/chios_smon_func.sdc
read_sdc constraints/chios_smon_drivers.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The netlists and SPEFs are read as a pair, so their warnings per net are
# held back and the count of drivers without parasitics judges the match.
suppress_msg 1647 1648 1650 1651 1652 1654
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
source [file join [file dirname [info script]] unannotated_drivers.tcl]
set counts [unannotated_drivers]
set unannotated_drivers [expr {$counts eq {} ? -1 : [lindex $counts 0]}]

# GROUPS
# Each cell is put in the group that report_power gives it, so that the sums
# of the tables can be held against the timer's own totals: the memories, then
# cells whose every output is in a clock network, then registers and latches,
# then the rest.
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
set cells {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set cell [$iterator next]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock_outputs [llength [lsearch -all -exact [lmap pin $outputs {sta::is_clock $pin}] 1]]
  if {[lsearch -exact $macro_masters $master] >= 0} {
    set group macro
  } elseif {[get_property $cell is_clock_gate] || ([llength $outputs] && $clock_outputs == [llength $outputs])} {
    set group clock
  } elseif {[info exists register($name)]} {
    set group register
  } else {
    set group combinational
  }
  lappend cells [list $cell $name $master $group]
}
$iterator finish

# WINDOWS
# The windows share one delay calculation, and each reading of activity
# replaces that of every pin.
set scene [sta::cmd_scene]
foreach window $windows {
  read_saif -scope $scope $work/${window}_pins.saif
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  set pins_annotated -1
  set pins_unannotated -1
  regexp -line {^saif\s+(\d+)} $annotation -> pins_annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> pins_unannotated
  set design_power [sta::design_power $scene]
  puts "$window window"
  report_power

  # Cells
  set output [open $work/${window}_cells.tsv.part w]
  puts $output [join {cell master group internal_mw switching_mw leakage_mw total_mw} \t]
  foreach row $cells {
    lassign $row cell name master group
    set line [list $name $master $group]
    foreach value [lrange [sta::instance_power $cell $scene] 0 3] {
      lappend line [format %.6g [expr {$value * 1e3}]]
    }
    puts $output [join $line \t]
  }
  close $output
  file rename -force $work/${window}_cells.tsv.part $work/${window}_cells.tsv

  # Summary
  set output [open $work/$window.power.part w]
  foreach group {total register combinational clock macro pad} index {3 7 11 15 19 23} {
    puts $output [format "design_%s_mw %.6f" $group [expr {[lindex $design_power $index] * 1e3}]]
  }
  puts $output "partitions [llength $partitions]"
  puts $output "cells [llength $cells]"
  puts $output "nets [llength [get_nets -hierarchical *]]"
  puts $output "unannotated_drivers $unannotated_drivers"
  puts $output "pins_annotated $pins_annotated"
  puts $output "pins_unannotated $pins_unannotated"
  close $output
  file rename -force $work/$window.power.part $work/$window.power
}
