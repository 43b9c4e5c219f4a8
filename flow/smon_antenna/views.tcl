source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

# Each view is written in a session of its own: with several corners loaded,
# every timing view gets the slow corner's clock to output. The first session
# writes the abstract and starts this script again once for each corner.
if {![info exists ::env(VIEW_CORNER)]} {

  # ABSTRACT
  file mkdir $views_dir
  read_db $final_dir/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SUPPLY PIN PIECES
  # The abstract gives each M6 supply strap in pieces, one for each of the
  # top's M9 stacks of its net. The top's drop analysis draws a block's current
  # at the centre of each pin shape, so whole straps would put all of it on the
  # block's centre line. The joints lie in the gaps between the top's stacks in
  # all four columns, and the top's grid stage stops if a stack covers one.
  # Only the abstract changes: the database is not written again. The top's
  # columns start 2.16, 3.888, 5.616 and 7.344 um past a multiple of its M9
  # pitch, where its 1.6 um straps are centred at 4.16 (VSS) and 6.76 um (VDD),
  # so each joint is centred in the gap that all four columns leave.
  set pin_piece_pitch 10.8                  ;# the top's M9 pitch
  set pin_piece_joints {VDD 7.408 VSS 4.808} ;# um past the west edge, modulo the pitch
  foreach {net_name joint} $pin_piece_joints {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pieces {}
        foreach box [$bpin getBoxes] {
          set edges [list [$box xMin]]
          set cut [expr {round(($joint + $pin_piece_pitch * ceil(([$box xMin] / double($dbu) - $joint) / $pin_piece_pitch)) * $dbu)}]
          while {$cut < [$box xMax]} {
            if {$cut > [$box xMin]} { lappend edges $cut }
            set cut [expr {round($cut + $pin_piece_pitch * $dbu)}]
          }
          lappend edges [$box xMax]
          foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
            lappend pieces [list [$box getTechLayer] $west [$box yMin] $east [$box yMax]]
          }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach piece $pieces { odb::dbBox_create $bpin {*}$piece }
        $bpin setPlacementStatus $status
        puts "views: $net_name pin in [llength $pieces] pieces"
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # TIMING VIEWS
  set log_dir [file join [file dirname $results_dir] logs]
  foreach corner $view_corners {
    set log $log_dir/$design-views-$corner.log
    if {[catch {exec env VIEW_CORNER=$corner [info nameofexecutable] -threads $thread_count -no_splash -exit \
        -log $log [info script] > /dev/null 2>@1}]} {
      error "views: the $corner session failed, see $log"
    }
    if {![file exists $views_dir/${design}_$corner.lib]} {
      error "views: the $corner session wrote no view, see $log"
    }
    puts "views: wrote $views_dir/${design}_$corner.lib"
  }

} else {

  # ONE CORNER
  set corner $::env(VIEW_CORNER)
  set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_db $final_dir/final.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

  # The driving cells name the slow library and would count into every arc, so
  # the views read the functional constraints alone.
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
  report_clock_latency -digits 1
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
