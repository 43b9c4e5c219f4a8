source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

# The partitions' timing views have no arcs to their scan outputs.
set scan_outputs_without_arcs 1
source [file join $flow_dir .. common place.tcl]
