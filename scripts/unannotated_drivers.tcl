# Drivers without parasitics, as the timer lists them, less the outputs on no
# net (such as a spare cell's), which have nothing to annotate. Returns the two
# counts, or an empty list when the report can't be read.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    return {}
  }
  set unannotated 0
  set open_outputs 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} {
      break
    }
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_outputs
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $open_outputs != $listed} {
    return {}
  }
  return [list $unannotated $open_outputs]
}
