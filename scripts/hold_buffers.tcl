# Share of standard-cell area taken by hold buffers
# Usage: TARGET_DB=build/flow/5_cts.odb TARGET_OUT=build/targets openroad -no_init -exit scripts/hold_buffers.tcl

set database $::env(TARGET_DB)
file mkdir $::env(TARGET_OUT)
set report [open $::env(TARGET_OUT)/hold_buffers_[file rootname [file tail $database]].txt w]

proc line { text } {
  puts $text
  puts $::report $text
}

proc stop { text } {
  line $text
  close $::report
  exit 1
}

line "database: $database"
if { ![file exists $database] } {
  stop "FAIL  hold buffers: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set limit 10.0

# repair_timing -hold names each buffer it inserts hold1, hold2 and so on.
# Taps, fill and decap have no function and count in neither figure.
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    if { ![regexp {^(BUF|HB)} $name] } {
      lappend misnamed "[$inst getName] ($name)"
    }
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters $name
  }
}
if { $cell_area == 0.0 } {
  stop "FAIL  hold buffers: no standard cells in $database"
}

# Hold repair follows the clock tree, so a database without one shows nothing yet
set tree_buffers [llength [lmap inst [$block getInsts] { expr { [string match clkbuf* [$inst getName]] ? 1 : [continue] } }]]
if { $tree_buffers == 0 } {
  stop "FAIL  hold buffers: $database has no clock tree buffers (clkbuf*), so hold is not repaired yet"
}

set count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
foreach {name cells} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  line [format "      %-24s %6d" $name $cells]
}
if { [llength $misnamed] > 0 } {
  stop "FAIL  hold buffers: cells named as hold buffers that are not buffers: [join [lrange $misnamed 0 9] {, }]"
}
set share [expr { 100.0 * $hold_area / $cell_area }]
set ok [expr { $share < $limit }]
line [format "%s  hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit %.0f%%" \
  [expr { $ok ? "PASS" : "FAIL" }] $count $hold_area $share $cell_area $limit]
close $report
exit [expr { !$ok }]
