source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

set scan_outputs_without_arcs 0
source [file join $flow_dir .. common place.tcl]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
write_timing_model -library_name ${design}_ss $results_dir/${design}_ss.lib
