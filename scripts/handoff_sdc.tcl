set level $::env(LEVEL)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc_file $::env(SDC_FILE)
source flow/$level/settings.tcl

# LIBRARIES
# Each corner's constraints are written in a session with that corner's
# cells, so that the port budgets count from the register whose clock arrival
# is nearest the mean at that corner, as sign-off chooses it there.
set view [dict get {ss slow tt typical ff fast} $::env(CORNER)]
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $view]
if {$level eq "smon_antenna"} {
  lappend libs {*}$macro_libs
} else {
  lappend libs $::env(PARTITION_VIEWS)/smon_antenna_$view.lib
}
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
read_verilog $netlist
link_design $level
read_spef $spef

# CONSTRAINTS
set clock_tree_built 1
if {[info exists ::env(BUDGET)]} {
  set budget_version $::env(BUDGET)
}
read_sdc constraints/${level}_$mode.sdc

# Sign-off's input drivers go with the budgets, so that the handed-over
# constraints time the inputs as sign-off does.
read_sdc constraints/${level}_drivers.sdc
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "reference pin: $chosen"
}

# The timer writes in the libraries' units (ps, fF), which the first line
# states for a reader with other libraries.
write_sdc -no_timestamp -digits 4 $sdc_file.written
set written [open $sdc_file.written]
set text [read $written]
close $written
set output [open $sdc_file.part w]
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
file delete $sdc_file.written
file rename -force $sdc_file.part $sdc_file
