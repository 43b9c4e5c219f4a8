source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

# The views go where the caller asks, so that the hand-off can write them
# beside its own snapshot of the final database.
set views_dir [setting_from_env VIEWS_DIR $final_dir/views]
file mkdir $views_dir

if {![info exists ::env(VIEW_CORNER)]} {

  # ABSTRACT
  read_db $final_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

} else {

  # ONE CORNER
  # With several corners loaded, every timing view gets the slow corner's
  # clock to output, so each corner is a session of its own. The partition's
  # view of the same corner stands for its eight instances.
  set corner $::env(VIEW_CORNER)
  set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
  set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
  foreach lib [concat $libs [list $partition_dir/${partition}_$corner.lib]] {
    read_liberty $lib
  }
  read_db $final_dir/final.odb

  # The top's own SPEF is read rather than extracted here, so that the model
  # is timed with the parasitics handed over beside it, cut resistance included.
  read_spef $::env(VIEW_SPEF)

  # The driving cells would count into every arc, so the views read the
  # functional constraints alone.
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
  report_clock_latency -digits 1
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
