foreach {key value} $argv {
  set option($key) $value
}
set top $option(top)
set out $option(out)
set_thread_count $option(threads)
# Optional words: gating (on or off), effort (of synthesize) and no_gate (a
# file of registers that keep their hold multiplexers, one a line).
foreach {key value} {gating off effort medium no_gate {}} {
  if {![info exists option($key)]} {
    set option($key) $value
  }
}

# LIBRARIES
foreach library $option(libs) {
  read_liberty $library
}

# Flops map to DFFHQN only, which has a scan twin. The other bars are the
# platform's, which the layout flow keeps too.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The kit's integrated clock gate for the gates that synthesis infers; the
# instantiated unit gates (ICGx2) stay as the RTL places them.
set inferred_gate ICGx1_ASAP7_75t_L
if {$option(gating) eq "on"} {
  unset_dont_use $inferred_gate
}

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

# INFERRED CLOCK GATES
# A bank of at least 4 registers with a common enable gets a gate in place of
# its hold multiplexers, at most 64 registers a gate. Banks named in the
# no_gate file keep their multiplexers: their enable reaches an input port or
# passes more than one gate after its registers (scripts/netlist_census.py
# finds them in an earlier pass). Each name is written with a slash after the
# kept unit instance, as synthesis names registers inside kept modules.
if {$option(gating) eq "on"} {
  set_clock_gating -cells $inferred_gate -min_bits 4 -max_bits 64
  set no_gate {}
  if {$option(no_gate) ne "" && [file exists $option(no_gate)]} {
    set handle [open $option(no_gate)]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      lappend no_gate [regsub {^(u_[a-z_]+)\.} $line {\1/}]
    }
    close $handle
  }
  if {[llength $no_gate]} {
    set_clock_gating -except $no_gate
  }
  puts "clock gating: on, [llength $no_gate] registers keep their hold multiplexers"
}

# THRESHOLD VOLTAGES
# An SLVT cell counts as 15% larger than its twin. That keeps SLVT to the
# latest paths, at under a tenth of the cells, and leaves room below the
# quarter allowed for the swaps of timing repair in layout.
set_layout_estimate -figures {leak_price 0.15}

# SYNTHESIS
synthesize -effort $option(effort) -stages $out/stages
write_hints $out/hints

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
