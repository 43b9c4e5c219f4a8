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
