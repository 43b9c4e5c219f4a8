source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

source [file join $flow_dir .. common scan_stitch.tcl]
