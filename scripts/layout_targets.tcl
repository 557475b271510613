# SLVT share, utilisation and pins per edge of a database
# Usage: TARGET_DB=build/flow/6_final.odb FLOORPLAN_DB=build/flow/3_scan.odb TARGET_OUT=build/targets
#        openroad -no_init -exit scripts/layout_targets.tcl

set failures 0
file mkdir $::env(TARGET_OUT)
set report [open $::env(TARGET_OUT)/layout_targets.txt w]

proc line { text } {
  puts $text
  puts $::report $text
}

proc result { ok item detail } {
  line "[expr { $ok ? {PASS} : {FAIL} }]  $item: $detail"
  if { !$ok } {
    incr ::failures
  }
}

proc finish { } {
  if { $::failures > 0 } {
    line "LAYOUT TARGETS FAILED: $::failures"
  } else {
    line "LAYOUT TARGETS PASSED"
  }
  close $::report
  exit [expr { $::failures > 0 }]
}

# Cells that sit in the rows without a function of their own
proc is_physical { master } {
  return [expr { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                 || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

proc value_or_zero { dictionary key } {
  return [expr { [dict exists $dictionary $key] ? [dict get $dictionary $key] : 0 }]
}

proc master_area { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

# Logic and macro area over the core, taps aside as in the floorplan's sizing
proc utilisation { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    if { ![is_physical [$inst getMaster]] } {
      set area [expr { $area + [master_area [$inst getMaster]] }]
    }
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
}

foreach variable {FLOORPLAN_DB TARGET_DB} {
  set path $::env($variable)
  line "database: $path"
  if { ![file exists $path] } {
    result 0 "database" "$path is missing"
    finish
  }
}

# Starting utilisation, once the scan flops are in
set target_utilisation 52.0
set utilisation_tolerance 1.0
read_db $::env(FLOORPLAN_DB)
set start [utilisation [ord::get_db_block]]
result [expr { abs($start - $target_utilisation) <= $utilisation_tolerance }] "starting utilisation" \
  [format "%.1f%% before placement, target %.0f%% within %.0f point" $start $target_utilisation $utilisation_tolerance]

# The database to judge, in a fresh database object
set database [odb::dbDatabase_create]
odb::read_db $database $::env(TARGET_DB)
set block [[$database getChip] getBlock]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Vt mix of the standard cells, by count as the limit is stated
set cells 0
set cell_area 0.0
set vt_cells {}
set vt_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_physical $master] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix] } {
    result 0 "Vt" "[$master getName] has no Vt suffix"
    continue
  }
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  incr cells
  dict incr vt_cells $vt
  dict set vt_area $vt [expr { [value_or_zero $vt_area $vt] + [master_area $master] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + [master_area $master] / $dbu / $dbu }]
}
if { $cells == 0 } {
  result 0 "Vt" "no standard cells"
  finish
}
foreach vt {LVT RVT SLVT} {
  line [format "      %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%%" $vt [value_or_zero $vt_cells $vt] \
    [expr { 100.0 * [value_or_zero $vt_cells $vt] / $cells }] [value_or_zero $vt_area $vt] \
    [expr { 100.0 * [value_or_zero $vt_area $vt] / $cell_area }]]
}
set slvt_share [expr { 100.0 * [value_or_zero $vt_cells SLVT] / $cells }]
result [expr { $slvt_share <= 25.0 }] "SLVT share" [format "%.1f%% of %d standard cells, limit 25%%" $slvt_share $cells]

set now [utilisation $block]
line [format "      utilisation %.1f%% (%.1f um2 of standard cells), %.1f points above the floorplan" $now $cell_area [expr { $now - $start }]]

# Pins per edge
# The specification's pin table gives each edge's count and its ports.
set edges {west east north south}
set edge_ports {west {fab_*} east {adp_*} north {csr_*} south {clk rst_n scan_*}}
set edge_counts {west 679 east 641 north 82 south 38}
set die [$block getDieArea]
set found {}
set wrong {}
set placement {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
  } else {
    set side inside
  }
  dict lappend found $side $name
  if { $side ne $expected } {
    lappend wrong "$name on $side"
  }
  if { [regexp {^(clk|csr_clk|rst_n|csr_rst_n|scan_en|scan_mode|scan_in|scan_out)} $name -> group] } {
    dict lappend placement $group [format "%.1f %.1f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}
foreach edge $edges {
  set count [expr { [dict exists $found $edge] ? [llength [dict get $found $edge]] : 0 }]
  result [expr { $count == [dict get $edge_counts $edge] }] "pins $edge" \
    "$count ([dict get $edge_ports $edge]), specification [dict get $edge_counts $edge], edge [format %.1f [expr { ($edge in {west east} ? [$die dy] : [$die dx]) / $dbu }]] um"
}
result [expr { [llength $wrong] == 0 }] "pin sides" \
  [expr { [llength $wrong] == 0 ? "every port on its edge" : [join [lrange $wrong 0 9] ", "] }]

# Where clocks, resets and scan ports are
dict for {group points} $placement {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  line [format "      %-9s %2d pins, x %.1f to %.1f um, y %.1f to %.1f um" $group [llength $points] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

finish
