set netlist $::env(NETLIST)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set result_file $::env(RESULT_FILE)
source flow/smon_antenna/settings.tcl

# DESIGN
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc constraints/smon_antenna_func.sdc
read_sdc constraints/smon_antenna_drivers.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ACTIVITY
read_saif -scope $scope $activity
report_activity_annotation

# POWER
# Standard-cell power is the design's less that of the memories, whatever
# group the timer puts them in.
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macros {}
foreach master $macro_masters {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $master" *]]
}
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}
report_power

set output [open $result_file w]
puts $output [format "total_mw %.4f" [expr {$total * 1e3}]]
puts $output [format "macro_mw %.4f" [expr {$macro_power * 1e3}]]
puts $output [format "cells_mw %.4f" [expr {($total - $macro_power) * 1e3}]]
puts $output "macros [llength $macros]"
close $output
