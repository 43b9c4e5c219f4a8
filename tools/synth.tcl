foreach {key value} $argv {
  set option($key) $value
}
set top $option(top)
set out $option(out)
set_thread_count $option(threads)

# LIBRARIES
foreach library $option(libs) {
  read_liberty $library
}

# Flops map to DFFHQN only, which has a scan twin. The other bars are the
# platform's, which the layout flow keeps too.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# DESIGN
set boxes {}
foreach box $option(boxes) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$option(rtl)

if {[llength $option(units)]} {
  set_keep_hierarchy -in_place $option(units)
}

# REGISTERS
# Every register of the RTL keeps its cell and name, also constant and equal
# ones, so that scan insertion and the equivalence check find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [lindex $option(sdc) 0]
foreach file [lrange $option(sdc) 1 end] {
  read_sdc $file
}

# A late derate 5% above sign-off's is the margin for what layout loses.
set_timing_derate -late 1.10

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes each clock as arriving at its registers at 0.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, even one whose enable turns out constant.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept as instantiated: [llength $gates]"

# THRESHOLD VOLTAGES
# An SLVT cell counts as 15% larger than its twin. That keeps SLVT to the
# latest paths, at under a tenth of the cells, and leaves room below the
# quarter allowed for the swaps of timing repair in layout.
set_layout_estimate -figures {leak_price 0.15}

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/timing.txt

set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts macro }
  }
}
set logic [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
puts "SLVT share [format %.1f [expr {100.0 * [dict get $counts SLVT] / $logic}]]% of $logic cells ($counts)"

write_netlist -flat -paths $out/synth.v
