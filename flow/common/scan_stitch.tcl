foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/4_place.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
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

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The clock gate or port behind a clock pin, through buffers and inverters.
proc clock_source {net} {
  global clock_gate_pattern
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne "NULL"} {
      return [$port getName]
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

# The clock port behind a clock gate or port found by clock_source.
proc clock_root {source} {
  global block
  while {[$block findBTerm $source] eq "NULL"} {
    set gate [$block findInst $source]
    set source [clock_source [[$gate findITerm CLK] getNet]]
    if {$source eq "NULL"} {
      return NULL
    }
  }
  return $source
}

# The input port or register output in front of a net, through buffers and
# inverters: {port NAME}, {flop INSTANCE} or {}.
proc data_source {net} {
  global scan_flop_pattern
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne "NULL"} {
      return [list port [$port getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      return [list flop [$inst getName]]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# The scan flops in front of a net, through at most depth levels of logic.
proc source_flops {net depth} {
  global scan_flop_pattern
  set found {}
  set seen [dict create]
  set pending [list [list $net $depth]]
  while {$pending ne {}} {
    set pending [lassign $pending item]
    lassign $item net left
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp $scan_flop_pattern [$master getName]]} {
      lappend found [$inst getName]
    } elseif {$left > 0 && ![$master isBlock] && ![$master isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [list [$iterm getNet] [expr {$left - 1}]]
        }
      }
    }
  }
  return $found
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

# An unused spare has every data input on a tie cell and every output open.
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# SCAN FLOPS BY CLOCK DOMAIN
# A domain is the clock gate or port right behind a flop; its root is the
# clock port behind that. Unused spare flops stay off the chains.
set flops [dict create]
set domains [dict create]
set roots [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
    continue
  }
  set name [$inst getName]
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain eq "NULL"} {
    error "scan: no clock gate or clock port found behind $name"
  }
  if {![dict exists $roots $domain]} {
    set root [clock_root $domain]
    if {$root eq "NULL"} {
      error "scan: no clock port found behind $domain"
    }
    dict set roots $domain $root
  }
  dict set flops $name [list $inst [centre [$inst getBBox]] $domain]
  dict lappend domains $domain $name
}

puts "scan: $spare_flops unused spare flops left off the chains"

# A flop fed straight from an input port, or with a flop of another clock in
# the logic in front of it, may be a synchronizer's first stage, whose output
# must reach the second stage alone, so no chain ends on one. The second kind
# comes through the synchronous reset gate at the top's synchronizers.
if {![info exists scan_cone_depth]} {
  set scan_cone_depth 4
}
set chain_ends_barred {}
dict for {name entry} $flops {
  set data_net [[[lindex $entry 0] findITerm D] getNet]
  set barred [expr {[lindex [data_source $data_net] 0] eq "port"}]
  set root [dict get $roots [lindex $entry 2]]
  foreach from [source_flops $data_net $scan_cone_depth] {
    if {[dict get $roots [lindex [dict get $flops $from] 2]] ne $root} {
      set barred 1
    }
  }
  if {$barred} {
    lappend chain_ends_barred $name
  }
}
set flop_count [dict size $flops]
puts [format "scan: %d flops in %d clock domains, %d barred from the chain ends" \
  $flop_count [dict size $domains] [llength $chain_ends_barred]]

# SCAN PORTS
# The scan outputs of the level's own chains are tied low in the RTL. Each is
# rewired at the input of the buffer that drives it, or at the port itself if
# the tie drives it directly.
if {[info exists scan_chain_clocks]} {
  set own_chains [lsort -integer [dict keys $scan_chain_clocks]]
} else {
  set own_chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend own_chains $chain
  }
}
set scan_ends {}
foreach chain $own_chains {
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
set shares {}
if {[info exists scan_chain_clocks]} {
  # Every flop goes to the chain of its clock port.
  foreach chain $own_chains {
    set share {}
    dict for {domain names} $domains {
      if {[dict get $roots $domain] eq [dict get $scan_chain_clocks $chain]} {
        lappend share {*}$names
      }
    }
    lappend shares $share
  }
  set unassigned [dict filter $roots script {domain root} {
    expr {$root ni [dict values $scan_chain_clocks]}
  }]
  if {[dict size $unassigned] > 0} {
    error "scan: no chain for the flops behind [dict keys $unassigned]"
  }
} else {
  # Domains go to the chains west to east by their centre, so that every
  # domain is one stretch of a chain. The domain at the cut is split by x.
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
  set start 0
  foreach chain $own_chains {
    set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
    lappend shares [lrange $ordered_names $start [expr {$start + $length - 1}]]
    incr start $length
  }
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
# comes last and is walked backwards from it. Within a domain the flops share
# their branch of the tree, so the chain needs few hold pads.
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
# Chains through a partition are listed from the partition's own chain file,
# under the top's chain number that its scan input port gives.
set chain_file [open $scan_chain_file w]
puts $chain_file "chain position instance clock"
if {[info exists partition_chain_file]} {
  set partition_chains [dict create]
  set listing [open $partition_chain_file]
  foreach line [split [read $listing] \n] {
    if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position flop domain]} {
      dict lappend partition_chains $chain [list $flop $domain]
    }
  }
  close $listing
  set block_chains {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^(.*)\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> base inner] || $base ne $scan_in_port} {
        continue
      }
      lassign [data_source [$iterm getNet]] kind port
      if {$kind ne "port" || ![regexp {\[([0-9]+)\]$} $port -> outer]} {
        error "scan: [$inst getName] chain $inner does not start at a scan input port"
      }
      lappend block_chains [list $outer [$inst getName] $inner]
    }
  }
  foreach entry [lsort -integer -index 0 $block_chains] {
    lassign $entry outer inst_name inner
    set position 0
    foreach item [dict get $partition_chains $inner] {
      lassign $item flop domain
      puts $chain_file "$outer $position [string map {\\ {}} $inst_name]/$flop [string map {\\ {}} $inst_name]/$domain"
      incr position
    }
  }
  puts "scan: [llength $block_chains] partition chains listed from $partition_chain_file"
}
foreach chain $own_chains order $chains ends $scan_ends {
  set position 0
  set crossings 0
  set previous {}
  set length 0.0
  set here [lindex $ends 1]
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
  set length [expr {$length + [distance $here [lindex $ends 3]]}]
  puts [format "scan: chain %d has %d flops, %d changes of clock domain, %.0f um of Manhattan length, ends on %s" \
    $chain [llength $order] $crossings $length [lindex $order end]]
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
write_verilog $results_dir/5_stitch.v
