# Early and late timing models of one mode and corner against the flat timing

source [file dirname [info script]]/handoff_common.tcl

set model $::env(MODEL)
set late_lib $::env(MODEL_LATE)
set early_lib $::env(MODEL_EARLY)

# Figures and slacks may differ by this much, in ps. The models interpolate
# their output tables between load points, and move rise and fall together.
set tolerance 5.0

set warnings [read_model [list -max $late_lib -min $early_lib] $views/${design}_$model.sdc]

set lines {}
set failures [lmap warning $warnings { string cat "boundary constraints: " $warning }]
set compared 0
set bound 0
set edges {}
set worst 0.0
set worst_item ""

proc compare { port edge direction figure flat_value model_value } {
  global lines failures compared bound edges worst worst_item tolerance
  if { $flat_value eq "bound" } {
    incr bound
    return
  }
  if { $flat_value eq "-" || $model_value eq "-" || $model_value eq "bound" } {
    if { $flat_value ne $model_value } {
      lappend failures "$port $figure: flat $flat_value, model $model_value"
    }
    return
  }
  set difference [expr { $model_value - $flat_value }]
  lappend lines [format "%-22s %-5s %-6s %-20s %9.3f %9.3f %7.3f" $port $edge $direction $figure $flat_value $model_value $difference]
  incr compared
  dict incr edges $edge
  if { abs($difference) > abs($worst) } {
    set worst $difference
    set worst_item "$port $figure"
  }
  if { abs($difference) > $tolerance } {
    lappend failures [format "%s %s: flat %.3f, model %.3f ps" $port $figure $flat_value $model_value]
  }
}

# Slacks under the boundary constraints, against the block's own
set file [open $work/flat/$model.sample.txt]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  lassign $line port edge direction late_slack early_slack
  set paths [port_paths $port $direction]
  set model_late_slack [lindex [dict get $paths max] 1]
  set model_early_slack [lindex [dict get $paths min] 1]
  compare $port $edge $direction setup_slack $late_slack $model_late_slack
  compare $port $edge $direction hold_slack $early_slack $model_early_slack
}
close $file

# Requirements and clock-to-output delays of every port
set_clock_uncertainty 0 [all_clocks]
lassign [read_flat $work/flat/$model.txt] flat clocks
dict for {port values} $flat {
  lassign $values edge direction late early
  set paths [port_paths $port $direction]
  set model_late [lindex [dict get $paths max] 0]
  set model_early [lindex [dict get $paths min] 0]
  set names [expr { $direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min} }]
  compare $port $edge $direction [lindex $names 0] $late $model_late
  compare $port $edge $direction [lindex $names 1] $early $model_early
}

foreach edge {west east north south} {
  if { ![dict exists $edges $edge] } {
    lappend failures "no figure compared on the $edge edge"
  }
}

set report [open $::env(REPORT) w]
puts $report "# [file tail $late_lib] and [file tail $early_lib] against the flat timing of $model, in ps"
puts $report "# port edge direction figure flat model difference"
puts $report [join $lines \n]
puts $report "summary: $compared figures on [dict size $edges] edges ($edges), $bound under set_max_delay not compared"
puts $report [format "worst difference %.3f ps (%s), tolerance %.1f ps" $worst $worst_item $tolerance]
foreach failure $failures {
  puts $report "FAIL  $failure"
  puts "FAIL  $failure"
}
puts $report [expr { [llength $failures] == 0 ? "pass" : "FAIL  [llength $failures] differences" }]
close $report
if { [llength $failures] > 0 } {
  error "the $model models disagree with the flat timing in [llength $failures] places"
}
puts [format "worst difference %.3f ps (%s)" $worst $worst_item]
