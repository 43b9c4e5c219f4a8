set level $::env(LEVEL)
set result_file $::env(RESULT_FILE)
source flow/$level/settings.tcl

read_lef $tech_lef
read_lef $::env(LEF_FILE)

# ABSTRACT
set lines {}
set masters {}
foreach library [[ord::get_db] getLibs] {
  lappend masters {*}[$library getMasters]
}
lappend lines "macros\t[lmap master $masters {$master getName}]"

foreach master $masters {
  set name [$master getName]
  set signal 0
  set supplies {}
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "[$term getName] $type [lsort -unique $layers]"
    } else {
      incr signal
    }
  }
  set routing {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getRoutingLevel]
    }
  }
  set top_layer [expr {[llength $routing] ? "M[tcl::mathfunc::max {*}$routing]" : "none"}]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend lines "$name.class\t[$master getType]"
  lappend lines "$name.size_um\t[expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]"
  lappend lines "$name.signal_pins\t$signal"
  lappend lines "$name.supplies\t[join $supplies {, }]"
  lappend lines "$name.obstruction_top\t$top_layer"
  lappend lines "$name.supply_layer\t$power_pin_layer"
}

set output [open $result_file.part w]
puts $output [join $lines \n]
close $output
file rename -force $result_file.part $result_file
