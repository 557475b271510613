# Extracted parasitics of the final layout

source [file dirname [info script]]/handoff_common.tcl

read_source_db
if { ![routed] } {
  error "$source_db has no routed nets to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $work/$design.spef
write_spef $spef
require_file $spef "extracted parasitics"
