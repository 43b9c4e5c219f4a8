read_db $results_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# The scan flop has the plain flop's CLK, D and QN, so every net moves across by
# pin name. SI stays open until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  if {![regexp $plain_flop_pattern [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_name [format $scan_flop_format $drive $vt]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  dict incr swapped $scan_name
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each clock gate that it infers low. Each
# such gate takes scan_en here, as the RTL's gates do, so that its bank
# shifts; a tie cell left without a load goes.
set test_enables 0
foreach inst [$block getInsts] {
  if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net eq "NULL"} {
    error "scan: the test enable of clock gate [$inst getName] is open"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan: the test enable of clock gate [$inst getName] is neither $scan_enable_port nor tied low"
  }
  $se disconnect
  $se connect $enable_net
  incr test_enables
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "scan: $test_enables inferred clock gates now take $scan_enable_port on their test enable"

# SUMMARY
set remaining 0
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    incr remaining
  }
}
dict for {master count} $swapped {
  puts [format "scan: %6d flops now %s" $count $master]
}
if {$remaining > 0} {
  error "scan: $remaining plain flops left"
}

# SAVE
write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
