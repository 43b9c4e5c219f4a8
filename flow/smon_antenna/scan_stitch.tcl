source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/4_place.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The clock gate or port behind a clock pin, through buffers and inverters.
proc clock_source {net} {
  global clock_gate_pattern
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc from_input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [single_input [$driver getInst]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {bterm} {
  return [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN FLOPS BY CLOCK DOMAIN
set flops [dict create]
set domains [dict create]
set chain_ends_barred {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain eq "NULL"} {
    error "scan: no clock gate or clock port found behind $name"
  }
  dict set flops $name [list $inst [centre [$inst getBBox]] $domain]
  dict lappend domains $domain $name

  # A flop fed straight from an input port may be a synchronizer's first
  # stage, whose output must reach the second stage alone, so no chain ends on one.
  if {[from_input_port [[$inst findITerm D] getNet]]} {
    lappend chain_ends_barred $name
  }
}
set flop_count [dict size $flops]
puts [format "scan: %d flops in %d clock domains, %d barred from the chain ends" \
  $flop_count [dict size $domains] [llength $chain_ends_barred]]

# SCAN PORTS
# The scan outputs are tied low in the RTL. Each is rewired at the input of the
# buffer that drives it, or at the port itself if the tie drives it directly.
set scan_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $in_net
  }

  set out_net [$out_port getNet]
  set out_load $out_port
  set out_place [port_centre $out_port]
  set tie NULL
  while {$out_net ne "NULL"} {
    set driver [driver_of $out_net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL"} {
      set tie $inst
      break
    }
    set out_load $input
    set out_place [centre [$inst getBBox]]
    set out_net [$input getNet]
  }
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
    error "scan: $scan_out_port\[$chain\] is not tied low"
  }
  lappend scan_ends [list $in_net [port_centre $in_port] $out_load $out_place]
}

# CHAIN SHARES
# Domains go to the chains west to east by their centre, so that every domain
# is one stretch of a chain. The domain at the cut is split by x.
set domain_order {}
dict for {domain names} $domains {
  set sum_x 0.0
  foreach name $names {
    set sum_x [expr {$sum_x + [lindex [dict get $flops $name] 1 0]}]
  }
  lappend domain_order [list $domain [expr {$sum_x / [llength $names]}]]
}
set ordered_names {}
foreach entry [lsort -real -index 1 $domain_order] {
  set named {}
  foreach name [dict get $domains [lindex $entry 0]] {
    lappend named [list $name [lindex [dict get $flops $name] 1 0]]
  }
  foreach item [lsort -real -index 1 $named] {
    lappend ordered_names [lindex $item 0]
  }
}

set shares {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  lappend shares [lrange $ordered_names $start [expr {$start + $length - 1}]]
  incr start $length
}

# ORDER WITHIN A DOMAIN
# Nearest neighbour first, from the given point or flop, over a grid of buckets.
proc nearest_walk {names from {first {}}} {
  global flops scan_bucket
  set buckets [dict create]
  foreach name $names {
    lassign [lindex [dict get $flops $name] 1] x y
    dict lappend buckets [expr {int(floor($x / $scan_bucket))}],[expr {int(floor($y / $scan_bucket))}] $name
  }
  set walk {}
  set here $from
  set left [llength $names]
  while {$left > 0} {
    if {$first ne {}} {
      set best $first
      set first {}
    } else {
      lassign $here x y
      set column [expr {int(floor($x / $scan_bucket))}]
      set row [expr {int(floor($y / $scan_bucket))}]
      set best {}
      set best_gap {}
      for {set ring 0} {$best eq {} || $best_gap > ($ring - 1) * $scan_bucket} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
          for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
            if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets $i,$j]} {
              continue
            }
            foreach name [dict get $buckets $i,$j] {
              lassign [lindex [dict get $flops $name] 1] u v
              set gap [expr {abs($u - $x) + abs($v - $y)}]
              if {$best eq {} || $gap < $best_gap} {
                set best $name
                set best_gap $gap
              }
            }
          }
        }
      }
    }
    lassign [lindex [dict get $flops $best] 1] u v
    set key [expr {int(floor($u / $scan_bucket))}],[expr {int(floor($v / $scan_bucket))}]
    set bucket [dict get $buckets $key]
    set index [lsearch -exact $bucket $best]
    dict set buckets $key [lreplace $bucket $index $index]
    lappend walk $best
    set here [list $u $v]
    incr left -1
  }
  return $walk
}

# CHAIN ORDER
# Each chain starts near its scan input and visits its domains nearest first.
# It ends on the free flop nearest its scan output, so the domain of that flop
# comes last and is walked backwards from it.
set chains {}
foreach share $shares ends $scan_ends {
  lassign $ends in_net in_place out_load out_place
  set stretches [dict create]
  foreach name $share {
    dict lappend stretches [lindex [dict get $flops $name] 2] $name
  }

  set last {}
  set best {}
  foreach name $share {
    if {$name in $chain_ends_barred} {
      continue
    }
    set gap [distance [lindex [dict get $flops $name] 1] $out_place]
    if {$best eq {} || $gap < $best} {
      set best $gap
      set last $name
    }
  }
  if {$last eq {}} {
    error "scan: every flop of a chain is barred from its end"
  }
  set last_domain [lindex [dict get $flops $last] 2]

  set order {}
  set here $in_place
  set left [dict remove $stretches $last_domain]
  while {[dict size $left] > 0} {
    set nearest {}
    set nearest_gap {}
    dict for {domain names} $left {
      set sum_x 0.0
      set sum_y 0.0
      foreach name $names {
        lassign [lindex [dict get $flops $name] 1] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set gap [distance $here [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]]
      if {$nearest eq {} || $gap < $nearest_gap} {
        set nearest $domain
        set nearest_gap $gap
      }
    }
    set walk [nearest_walk [dict get $left $nearest] $here]
    lappend order {*}$walk
    set here [lindex [dict get $flops [lindex $walk end]] 1]
    set left [dict remove $left $nearest]
  }
  lappend order {*}[lreverse [nearest_walk [dict get $stretches $last_domain] $out_place $last]]
  lappend chains $order
}

# STITCH
proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

foreach order $chains ends $scan_ends {
  lassign $ends in_net in_place out_load out_place
  set net $in_net
  foreach name $order {
    set inst [lindex [dict get $flops $name] 0]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $net
    set net [output_net $inst]
  }
  $out_load disconnect
  $out_load connect $net
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    puts "scan: removed the unused tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# CHAIN FILE
set chain_file [open $scan_chain_file w]
puts $chain_file "chain position instance clock"
set chain 0
foreach order $chains {
  set position 0
  set crossings 0
  set previous {}
  set length 0.0
  set here [lindex [lindex $scan_ends $chain] 1]
  foreach name $order {
    lassign [dict get $flops $name] inst place domain
    puts $chain_file "$chain $position [string map {\\ {}} $name] [string map {\\ {}} $domain]"
    if {$previous ne {} && $domain ne $previous} {
      incr crossings
    }
    set length [expr {$length + [distance $here $place]}]
    set here $place
    set previous $domain
    incr position
  }
  set length [expr {$length + [distance $here [lindex [lindex $scan_ends $chain] 3]]}]
  puts [format "scan: chain %d has %d flops, %d changes of clock domain, %.0f um of Manhattan length, ends on %s" \
    $chain [llength $order] $crossings $length [lindex $order end]]
  incr chain
}
close $chain_file

# CONSTRAINTS AND REPAIR
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

tee -variable setup_messages -quiet {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_messages -> unconstrained] && $unconstrained > 0} {
  error "constraints: $unconstrained unconstrained endpoints after stitching: [string range $setup_messages 0 400]"
}

# TIMING REPORT
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1

# SAVE
write_db $results_dir/5_stitch.odb
write_def $results_dir/5_stitch.def
