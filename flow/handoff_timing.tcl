# Liberty timing model and parasitics of one corner

source [file dirname [info script]]/handoff_common.tcl

set name [string tolower $::env(CORNER)]
set corner [string toupper $name]
read_corner_timing $corner
read_source_db

# Parasitics
# The platform's extraction rules hold one process corner, so every corner's
# SPEF carries the same resistance and capacitance, and only the cells differ.
# A database without routing has nothing to extract, so the model then rests on
# the placement estimate and no SPEF is written.
set spef $views/${design}_$name.spef
file delete $spef
if { [routed] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  require_file $spef "extracted parasitics"
  read_spef $spef
} else {
  puts "no routed nets: the $corner model uses placement estimates and $spef is not written"
  set_parasitics
  estimate_parasitics -placement
}

# Timing model
# The constraints are the functional mode's without set_driving_cell, because
# write_timing_model would count the driver into every input arc.
read_mode_sdc $::env(MODEL_SDC)
write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
require_file $views/${design}_$name.lib "timing model"
