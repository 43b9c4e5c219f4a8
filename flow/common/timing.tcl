# CORNERS
# Macros with a typical view alone give the same view to both corners.
define_corners slow fast
if {![info exists fast_macro_libs]} {
  set fast_macro_libs $macro_libs
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $fast_macro_libs] {
  read_liberty -corner fast $lib
}

# CONSTRAINTS
# The flow times shift paths in the functional mode, so that hold repair
# reaches the scan inputs. Sign-off holds scan_en in each mode.
proc read_constraints {} {
  global sdc_files scan_enable_port
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports $scan_enable_port]
}

# REPORTS
proc worst_slack {corner side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_stage {stage} {
  global results_dir report_path_count
  foreach corner {slow fast} {
    foreach side {max min} {
      puts [format "timing: %s %s %s worst slack %.1f ps" $stage $corner [dict get {max setup min hold} $side] \
        [worst_slack $corner $side]]
    }
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -format full_clock -digits 1 \
    > $results_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count $report_path_count -sort_by_slack -format full_clock -digits 1 \
    > $results_dir/${stage}_hold.rpt
}

# HOLD PADS
# Hold repair buffers a whole net, so it leaves an endpoint whose nets all
# carry a branch that is tight for setup, as at the stop frame inputs. Such a
# path gets a buffer in front of its input pin with the most setup slack. The
# scan inputs get the same to a wider margin, because a clock leaf routed
# around a macro was seen to take 20 ps from one of them.
proc pad_hold_misses {margin endpoints} {
  global hold_pad_cell hold_pad_room
  set padded {}
  set options [list -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  if {$endpoints ne {}} {
    lappend options -to $endpoints
  }
  foreach path [find_timing_paths {*}$options] {
    set best {}
    set best_slack {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$best eq {} || $slack > $best_slack} {
        set best $pin
        set best_slack $slack
      }
    }
    if {$best eq {} || $best_slack < $hold_pad_room || [get_full_name $best] in $padded} {
      continue
    }
    insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $best] -buffer_name hold_pad -net_name hold_pad
    lappend padded [get_full_name $best]
  }
  return [llength $padded]
}

proc pad_hold {estimate} {
  global hold_pad_rounds hold_pad_margin scan_hold_margin
  foreach {margin endpoints} [list $hold_pad_margin {} $scan_hold_margin [get_pins */SI]] {
    for {set round 1} {$round <= $hold_pad_rounds} {incr round} {
      set padded [pad_hold_misses $margin $endpoints]
      puts "hold pads: margin $margin ps, round $round, $padded buffers"
      if {$padded == 0} {
        break
      }
      estimate_parasitics $estimate
    }
  }
}
