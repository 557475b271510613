# Setup timing of a placed database under one set of constraints

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set label $::env(LABEL)
load_stage $stage
set_parasitics
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set report $build/reports/$stage
file mkdir $report

# A unit is the top-level instance, and inside the reorder buffer its sub-unit
proc unit_of { name } {
  set parts [split [regsub -all {\[[^\]]*\]} $name ""] .]
  if { [llength $parts] == 1 } {
    return "port [lindex $parts 0]"
  }
  if { [lindex $parts 0] eq "u_rob" && [string match u_* [lindex $parts 1]] } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc location { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin ne "" } {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  } else {
    set box [[lindex [[$::block findBTerm $pin_name] getBPins] 0] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# Splits a reported path into launch, cell and wire delay, and counts its
# cells, buffers and largest fanout. Driver lines carry fanout and
# capacitance, load lines only the slew. A register start shows its clock pin
# first, and the arc after it is the launch.
proc path_profile { text } {
  set profile [dict create launch 0.0 cell 0.0 wire 0.0 depth 0 buffers 0 fanout 0]
  set first 1
  set from_clock 0
  foreach line [split $text \n] {
    if { [string match "*data arrival time*" $line] } {
      break
    }
    if { ![regexp {^\s*([\d. -]*?)\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> fields delay time pin cell] } {
      continue
    }
    if { $cell in {in out} || [llength $fields] < 2 } {
      dict set profile wire [expr { [dict get $profile wire] + $delay }]
      set from_clock [expr { $first && $cell ne "in" }]
      set first 0
      continue
    }
    set first 0
    if { $from_clock } {
      dict set profile launch $delay
      set from_clock 0
      continue
    }
    dict set profile cell [expr { [dict get $profile cell] + $delay }]
    dict incr profile depth
    if { [regexp {^(BUF|INV|HB)} $cell] } {
      dict incr profile buffers
    }
    set fanout [lindex $fields 0]
    if { $fanout > [dict get $profile fanout] } {
      dict set profile fanout $fanout
    }
  }
  return $profile
}

# Failing endpoints by unit pair
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set pair_count {}
set pair_worst {}
foreach path_end $failing {
  set pair "[unit_of [get_full_name [[[$path_end path] start_path] pin]]] -> [unit_of [get_full_name [$path_end pin]]]"
  dict incr pair_count $pair
  if { ![dict exists $pair_worst $pair] } {
    dict set pair_worst $pair [expr { 1e12 * [$path_end slack] }]
  }
}

# Worst endpoints, each with its full path. A later search frees the path
# ends, so their names and slacks are taken first.
set failing_count [llength $failing]
set worst {}
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  lappend worst [list [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]] \
    [expr { 1e12 * [$path_end slack] }]]
}
set paths [open $report/setup_$label.rpt w]
set rows {}
foreach item $worst {
  lassign $item start end slack
  utl::teeStringBegin
  report_checks -path_delay max -to $end -fields {input_pins fanout cap slew} -digits 1
  set text [utl::teeStringEnd]
  puts $paths $text
  lassign [location $start] x0 y0
  lassign [location $end] x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  lappend rows [list "[unit_of $start] -> [unit_of $end]" $slack $start $end $distance [path_profile $text] \
    [format "(%.0f, %.0f) -> (%.0f, %.0f)" $x0 $y0 $x1 $y1]]
}
close $paths

# Summary
set summary [open $report/timing_$label.txt w]
puts $summary "Setup under [join [lmap sdc $::env(SDC_FILES) { file tail $sdc }] {, }]: worst slack [format %.1f [sta::worst_slack -max]] ps,\
total negative slack [format %.0f [sta::total_negative_slack -max]] ps, failing endpoints $failing_count"
puts $summary ""
puts $summary "Failing endpoints by start and end unit"
puts $summary [format "  %9s %9s  %s" endpoints "worst ps" "start -> end"]
foreach {pair slack} [lsort -stride 2 -index 1 -real $pair_worst] {
  puts $summary [format "  %9d %9.1f  %s" [dict get $pair_count $pair] $slack $pair]
}
puts $summary ""
puts $summary "Worst [llength $rows] endpoints by start and end unit (ps, um; cells without the launch, buffers among them)"
set order {}
foreach row $rows {
  if { [lindex $row 0] ni $order } {
    lappend order [lindex $row 0]
  }
}
foreach pair $order {
  puts $summary "  $pair"
  foreach row $rows {
    lassign $row row_pair slack start end distance profile where
    if { $row_pair ne $pair } {
      continue
    }
    puts $summary [format "    %7.1f  cells %2d (%2d buf)  launch %4.0f  cell %4.0f  wire %4.0f  fanout %3d  %4.0f um %s" \
      $slack [dict get $profile depth] [dict get $profile buffers] [dict get $profile launch] [dict get $profile cell] \
      [dict get $profile wire] [dict get $profile fanout] $distance $where]
    puts $summary "             $start -> $end"
  }
}
puts $summary ""
close $summary
