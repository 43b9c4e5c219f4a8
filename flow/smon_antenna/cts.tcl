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
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches is buffered. scan_en is free in this session, so it
# gets its buffer here too.
buffer_ports -inputs -outputs

# CLOCK GATES
# The unit gates stand side by side just inside the core above the clock pin,
# so that each is the root of its unit's tree. The gates that synthesis
# inferred stay where placement put them, beside their banks.
set clock_bterm [$block findBTerm $clock_port]
set pin_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gate_y [expr {[[$block getCoreArea] yMin] + int($clock_gate_rise * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName]] && [regexp $unit_gate_pattern [$inst getName]]} {
    $inst setLocation $gate_x $gate_y
    lappend gates $inst
  }
}
puts "clock: [llength $gates] unit clock gates moved to the clock root"
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins are set aside here and joined to the
# register tree once it is built.
proc clock_source {net} {
  global clock_gate_pattern clock_port
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock_port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return NULL
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set source [clock_source $net]
    if {$source ne "NULL"} {
      lappend macro_clocks [list $iterm $source]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clocks] macro clock pins set aside"

# TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# MACROS ON THE TREE
# A macro clock pin is 25 fF, which would slow the leaf that it joins. Each
# macro gets a buffer of the leaf's own size instead, fed from the net above
# the leaf nearest its clock pins, so that it is clocked with the registers.
proc io_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [list $inputs $outputs]
}

proc tree_leaves {net} {
  global scan_flop_pattern
  set leaves {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [io_pins $inst] inputs outputs
      if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        if {$current ni $leaves} {
          lappend leaves $current
        }
      } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set index 0
foreach name [lsort [dict keys $macro_pins]] {
  set entries [dict get $macro_pins $name]
  lassign [lindex $entries 0] first_pin source
  if {[$source getNet] eq "NULL"} {
    error "clock: the clock source of $name lost its net"
  }
  lassign [centre [$first_pin getBBox]] pin_x pin_y
  set nearest NULL
  set nearest_gap {}
  foreach leaf [tree_leaves [$source getNet]] {
    set driver [$leaf getFirstOutput]
    lassign [centre [[$driver getInst] getBBox]] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $gap < $nearest_gap} {
      set nearest $driver
      set nearest_gap $gap
    }
  }
  if {$nearest eq "NULL"} {
    error "clock: no leaf of the tree found for $name"
  }
  set leaf_buffer [$nearest getInst]
  lassign [io_pins $leaf_buffer] inputs outputs
  set feed [[lindex $inputs 0] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  lassign [io_pins $buffer] inputs outputs
  [lindex $inputs 0] connect $feed
  [lindex $outputs 0] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s beside %s, %.1f um from its clock pins" $name [$buffer getName] [$leaf_buffer getName] \
    [expr {double($nearest_gap) / $dbu}]]
  incr index
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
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
