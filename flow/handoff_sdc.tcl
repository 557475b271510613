# Constraints of one mode, written flat for integration

source [file dirname [info script]]/handoff_common.tcl

set mode $::env(MODE)
read_timing
read_source_db
read_mode_sdc $::env(MODE_DIR)/$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
require_file $views/${design}_$mode.sdc "$mode constraints"
