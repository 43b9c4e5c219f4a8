set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
source flow/$level/settings.tcl

# LAYOUT
# The router's database is read through its DEF, because this OpenROAD reads
# no database of a newer schema.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would
# extract as a short. Take the platform's values per cut (kilohm, as the
# Liberty units).
set rc_file [open $platform_dir/setRC.tcl]
set cut_count 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cut_count
  }
}
close $rc_file
if {$cut_count == 0} {
  puts "Error: no cut resistance in $platform_dir/setRC.tcl"
  exit 1
}

# EXTRACTION
# ASAP7 has one rule set, so the one SPEF serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
