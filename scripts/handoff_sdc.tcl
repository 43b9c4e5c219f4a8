set level $::env(LEVEL)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc_file $::env(SDC_FILE)
source flow/$level/settings.tcl

# LIBRARIES
# The port budgets count from the register whose clock arrival is nearest the
# mean, which the slow corner chooses for every corner, as at sign-off's setup.
foreach lib $slow_libs {
  read_liberty $lib
}
if {$level eq "smon_antenna"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
} else {
  read_liberty $::env(PARTITION_VIEWS)/smon_antenna_slow.lib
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
