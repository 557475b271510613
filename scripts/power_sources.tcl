# Static IR feed points on the M9 straps, written as a sign-off TOML fragment
# Usage: TARGET_DB=build/flow/6_final.odb TARGET_OUT=build/targets openroad -no_init -exit scripts/power_sources.tcl
# SOURCES_TOML names the fragment, by default power_sources.toml beside the report.

set database $::env(TARGET_DB)
file mkdir $::env(TARGET_OUT)
set report [open $::env(TARGET_OUT)/power_sources.txt w]
if { [info exists ::env(SOURCES_TOML)] } {
  set output $::env(SOURCES_TOML)
} else {
  set output $::env(TARGET_OUT)/power_sources.toml
}

proc line { text } {
  puts $text
  puts $::report $text
}

line "database: $database"
if { ![file exists $database] } {
  line "FAIL  power sources: $database is missing"
  close $report
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# The chiplet's bumps give each rail one feed point every 30 um in each
# direction. Points start where a rail's M9 strap crosses its own M8 strap,
# so they sit over the via stack that a bump would land on.
set pitch 30.0
set tolerance 0.01
set failures 0

proc stripes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set lines {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if { $net eq "NULL" } {
    line "FAIL  power sources $rail: no such net"
    incr failures
    continue
  }

  # M9 straps run north to south, M8 straps east to west
  set columns {}
  foreach box [stripes $net M9] {
    if { [$box getDY] > [$box getDX] } {
      lappend columns [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { [$box yMin] / $dbu }] [expr { [$box yMax] / $dbu }]]
    }
  }
  set rows [lsort -real -unique [lmap box [stripes $net M8] {
    expr { [$box getDX] > [$box getDY] ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu : [continue] }
  }]]
  set columns [lsort -real -index 0 -unique $columns]
  if { [llength $columns] == 0 || [llength $rows] == 0 } {
    line "FAIL  power sources $rail: [llength $columns] M9 straps, [llength $rows] M8 straps"
    incr failures
    continue
  }

  # Strap pitch must equal the feed pitch, or a bump column would miss its strap
  set gaps {}
  for { set index 1 } { $index < [llength $columns] } { incr index } {
    lappend gaps [expr { [lindex $columns $index 0] - [lindex $columns [expr { $index - 1 }] 0] }]
  }
  set uneven [lmap gap $gaps { expr { abs($gap - $pitch) > $tolerance ? $gap : [continue] } }]
  if { [llength $uneven] > 0 } {
    line "FAIL  power sources $rail: M9 strap pitch [lsort -unique $uneven] um, not $pitch"
    incr failures
    continue
  }

  set points {}
  set first_row [lindex $rows 0]
  foreach column $columns {
    lassign $column x bottom top
    set y [expr { $first_row - $pitch * floor(($first_row - $bottom) / $pitch) }]
    for {} { $y <= $top } { set y [expr { $y + $pitch }] } {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  line [format "PASS  power sources %s: %d points on %d M9 straps at x %.2f to %.2f um, every %.0f um" \
    $rail [llength $points] [llength $columns] [lindex $columns 0 0] [lindex $columns end 0] $pitch]
  lappend lines "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}

if { $failures > 0 } {
  close $report
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "# Written by scripts/power_sources.tcl from $database"
puts $file "# One feed point per rail every $pitch um in each direction on the M9 straps"
puts $file ""
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
line "written: $output"
close $report
