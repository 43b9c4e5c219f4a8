set read $::env(READ)
set result_file $::env(RESULT_FILE)
set results {}

# The timer's own capture runs its script in a scope of its own and drops
# its errors, so this one runs in the caller's and passes them on.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc warning_lines {text} {
  regexp -all -inline -line {^Warning.*$} $text
}

proc result {key value} {
  global results
  lappend results "$key\t$value"
  puts "readback: $key $value"
}

# Each level's cells at one corner. The partition brings the kit's macros,
# which have a typical view only, and the top brings the partition's handed
# over view of the corner.
proc read_libraries {level corner} {
  global slow_libs fast_libs macro_libs
  set view [dict get {ss slow tt typical ff fast} $corner]
  set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
  set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $view]
  if {$level eq "smon_antenna"} {
    lappend libs {*}$macro_libs
  } else {
    lappend libs $::env(PARTITION_VIEWS)/smon_antenna_$view.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc read_netlist {level} {
  read_verilog $::env(NETLIST)
  link_design $level
  result ports [llength [get_ports *]]
  result instances [llength [get_cells *]]
}

proc report_worst {key delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq {}} {
    error "no constrained path for $key"
  }
  lassign $worst slack start end
  result $key.slack_ps [format %.2f $slack]
  result $key.startpoint $start
  result $key.endpoint $end
}

switch $read {

  liberty {
    # LIBERTY
    foreach {tag file} $::env(LIBERTY_FILES) {
      if {[catch {read_liberty $file} message]} {
        result $tag.error $message
        continue
      }
      set library [lindex [get_libs -quiet [file rootname [file tail $file]]] end]
      if {$library eq {}} {
        result $tag.error "no library named after the file"
        continue
      }
      set cells [get_lib_cells [get_name $library]/*]
      set arcs 0
      set pins 0
      foreach cell $cells {
        foreach arc_set [$cell timing_arc_sets] {
          incr arcs [llength [$arc_set timing_arcs]]
        }
        foreach pin [get_lib_pins -of_objects $cell] {
          if {![$pin is_bus] && ![$pin is_bundle]} {
            incr pins
          }
        }
      }
      result $tag.library [get_name $library]
      result $tag.cells [lmap cell $cells {get_name $cell}]
      result $tag.arcs $arcs
      result $tag.pins $pins
    }
  }

  design {
    # NETLIST AND PARASITICS
    set level $::env(LEVEL)
    set corner $::env(CORNER)
    source flow/$level/settings.tcl
    read_libraries $level $corner
    read_netlist $level
    if {$level eq "smon_antenna"} {
      result scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]
      result clock_buffers [llength [get_cells -quiet clkbuf_*]]
      result macros [llength [get_cells -quiet -filter "ref_name =~ fake*" *]]
    } else {
      result partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == smon_antenna" *] {get_name $cell}]]
      result clock_buffers [llength [get_cells -quiet clkbuf_*]]
    }

    # A driver without parasitics is an error only where its net has a load:
    # unread ports, unused partition outputs and tie cells have no wire.
    read_spef $::env(SPEF)
    set annotation [capture { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "no parasitic annotation report"
    }
    set loaded 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne {}} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr loaded
      }
    }
    result nets [llength [get_nets *]]
    result unannotated $unannotated
    result unannotated_with_loads $loaded

    # TIMING
    # The handed-over constraints of the corner alone, which carry sign-off's
    # input drivers and output loads.
    if {[info exists ::env(SDC)]} {
      set delay [dict get {ss max ff min} $corner]
      result sdc_warnings [llength [warning_lines [capture { read_sdc $::env(SDC) }]]]
      report_worst worst $delay
    }
  }

  sdc {
    # CONSTRAINTS
    set level $::env(LEVEL)
    source flow/$level/settings.tcl
    read_libraries $level $::env(CORNER)
    read_netlist $level
    set warnings [warning_lines [capture { read_sdc $::env(SDC) }]]
    result warnings [llength $warnings]
    result first_warning [lindex $warnings 0]
    result clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  }
}

set output [open $result_file.part w]
puts $output [join $results \n]
close $output
file rename -force $result_file.part $result_file
