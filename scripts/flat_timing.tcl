set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set instance_pattern $::env(INSTANCES)
set result_file $::env(RESULT_FILE)
source flow/smon_antenna/settings.tcl

# LIBRARIES
# The memories have a typical view only, which serves at every corner.
set cell_libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# DESIGN
# The partition's own netlist stands in for its abstract, so that its paths
# are timed through its gates.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design chios_smon
set instances [lsort [lmap cell [get_cells $instance_pattern] {get_full_name $cell}]]
if {![llength $instances]} {
  puts "Error: no partition instance matches $instance_pattern"
  exit 1
}

# CONSTRAINTS
# The port budgets count from the clock arrival after the tree, so the SDC
# sees the tree as built.
set clock_tree_built 1
read_sdc constraints/chios_smon_func.sdc
read_sdc constraints/chios_smon_drivers.sdc
set_propagated_clock [all_clocks]

# The partition's memories take its double derate, which the top's SDC has
# no reason to carry.
foreach macro $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PARASITICS
# A netlist that does not match its SPEF warns for every net. The count of
# drivers without parasitics below judges that once.
suppress_msg 1647 1648 1650 1651 1652 1654
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
source [file join [file dirname [info script]] unannotated_drivers.tcl]
set counts [unannotated_drivers]
if {$counts eq {}} {
  puts "Error: no parasitic annotation report"
  exit 1
}
lassign $counts unannotated open_outputs

# CONTEXTS
# Every partition port is registered inside the partition, so a path into or
# out of it crosses one of its data pins. The search starts only at the
# points that reach those pins, which keeps it short.
proc worst_paths {delay from through to} {
  set arguments [list -path_delay $delay -group_path_count 1]
  foreach {option value} [list -from $from -through $through -to $to] {
    if {[llength $value]} {
      lappend arguments $option $value
    }
  }
  set worst [dict create]
  foreach path_end [find_timing_paths {*}$arguments] {
    set check [dict get {max setup min hold} [$path_end min_max]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set delay [dict get {SS min_max FF min} $corner]
set checks [dict get {SS {setup hold} FF {hold}} $corner]
set output [open $result_file.part w]
puts $output "# top [file tail $top_netlist], parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $output "# partition [file tail $partition_netlist], parasitics $partition_spef"
puts $output "# drivers without parasitics: $unannotated of [llength [get_nets -hierarchical *]] nets, besides $open_outputs outputs on no net"
puts $output [join {corner check instance context slack_ps startpoint endpoint} \t]

foreach instance $instances {
  set inside [get_cells $instance/*]
  set pins_in {}
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    if {[get_name $pin] ne $clock_port} {
      lappend pins_in $pin
    }
  }
  set pins_out [get_pins -filter "direction == output" $instance/*]
  set contexts [list \
    inside [list $inside {} $inside] \
    top_to_partition [list [get_fanin -to $pins_in -startpoints_only -flat] $pins_in {}] \
    partition_to_top [list [get_fanin -to $pins_out -startpoints_only -flat] $pins_out {}]]
  foreach {context points} $contexts {
    set worst [worst_paths $delay {*}$points]
    foreach check $checks {
      set row [list $corner $check $instance $context]
      if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] slack start end
        lappend row [format %.1f $slack] $start $end
      } else {
        lappend row - - -
      }
      puts $output [join $row \t]
    }
  }

  # CLOCK GATING CHECKS
  # The enable pins of the partition's clock gates, inferred and instantiated,
  # from inside and from the top through the input pins. None is expected
  # from the top, since no gate enable comes from a port.
  set enables {}
  foreach gate [get_cells -quiet $instance/* -filter "ref_name =~ ICG*"] {
    lappend enables [get_pins [get_full_name $gate]/ENA]
  }
  if {$enables eq {}} {
    puts "Error: no clock gate in $instance"
    exit 1
  }
  set gating_contexts [list \
    inside [list $inside {} $enables] \
    top_to_partition [list [get_fanin -to $pins_in -startpoints_only -flat] $pins_in $enables]]
  foreach {context points} $gating_contexts {
    set worst [worst_paths $delay {*}$points]
    foreach check $checks {
      set row [list $corner gating_$check $instance $context]
      if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] slack start end
        lappend row [format %.1f $slack] $start $end
      } else {
        lappend row - - -
      }
      puts $output [join $row \t]
    }
  }
}
close $output
file rename -force $result_file.part $result_file
