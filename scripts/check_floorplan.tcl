# Holds a placed database and the flow settings to the floorplan and scan targets.
# Usage: CHECK_DB=build/flow/4_place.odb [CHECK_STAGE=4_gpl] openroad -no_init -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc result { ok item detail } {
  if { $ok } {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

# Targets
set target_utilisation 52.0
set utilisation_tolerance 2.0
set target_aspect 1.5
set top_signal_layer 7
set edge_ports {west {fab_*} east {adp_*} north {csr_*} south {clk rst_n scan_*}}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set scan_chains 17

# Flow settings
set settings {}
set config [open $root/flow/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

result [expr { [dict get $settings CORE_UTILIZATION] == $target_utilisation }] "setting CORE_UTILIZATION" \
  "[dict get $settings CORE_UTILIZATION]% against $target_utilisation%"
result [expr { [dict get $settings CORE_ASPECT] == $target_aspect }] "setting CORE_ASPECT" \
  "[dict get $settings CORE_ASPECT] against $target_aspect"
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [dict get $settings $name]
  result [expr { [regexp {^M(\d)$} $layer -> level] && $level >= 1 && $level <= $top_signal_layer }] "setting $name" \
    "$layer, signals on M1 to M$top_signal_layer"
}
foreach edge {west east north south} {
  set name [string toupper $edge]_PIN_LAYERS
  set layers [dict get $settings $name]
  set allowed [dict get $edge_layers $edge]
  result [expr { [llength $layers] > 0 && [llength [lmap layer $layers { expr { $layer in $allowed ? [continue] : $layer } }]] == 0 }] \
    "setting $name" "$layers, allowed $allowed"
}

# Database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]

set aspect [expr { [$die dx] / double([$die dy]) }]
result [expr { abs($aspect - $target_aspect) < 0.01 }] "outline" \
  [format "%.2f x %.2f um, aspect %.3f with west and east the short edges" [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }] $aspect]

# Utilisation of logic cells and macros, taps and end caps aside
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilisation [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
result [expr { abs($utilisation - $target_utilisation) <= $utilisation_tolerance }] "utilisation" \
  [format "%.1f%% against %.0f%% within %.0f points" $utilisation $target_utilisation $utilisation_tolerance]

# Macro pairs
# A macro's pin edge is the side its clock pin lies on. Each macro must face a
# partner across a channel in the same row, mirrored to it, and the channel
# must be soft-blocked over its full height and beyond its mouth.
proc pin_side { inst } {
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  if { [$pin xMin] == [$box xMin] } {
    return west
  } elseif { [$pin xMax] == [$box xMax] } {
    return east
  }
  return none
}

set blockages [lmap blockage [$block getBlockages] { expr { [$blockage isSoft] ? [$blockage getBBox] : [continue] } }]
set paired {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set flush [expr { [$box yMax] == [$core yMax] ? "north" : ([$box yMin] == [$core yMin] ? "south" : "") }]
  result [expr { $flush ne "" }] "macro flush $name" [expr { $flush ne "" ? "$flush core edge" : "not on a core edge" }]
  if { [pin_side $inst] ne "east" } {
    continue
  }
  set partner ""
  foreach other $macros {
    set obox [$other getBBox]
    if { [$obox yMin] == [$box yMin] && [$obox xMin] >= [$box xMax]
         && ($partner eq "" || [$obox xMin] < [[$partner getBBox] xMin]) } {
      set partner $other
    }
  }
  if { $partner eq "" || [pin_side $partner] ne "west" } {
    continue
  }
  lappend paired $inst $partner
  set orientations "[$inst getOrient] [$partner getOrient]"
  result [expr { $orientations in {{MY R0} {R180 MX}} }] "macro pair $name" "orientations $orientations"
  set x0 [$box xMax]
  set x1 [[$partner getBBox] xMin]
  set covered 0
  foreach blockage $blockages {
    if { [$blockage xMin] <= $x0 && [$blockage xMax] >= $x1 && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]
         && ([$blockage yMin] < [$box yMin] || [$blockage yMax] > [$box yMax]) } {
      set covered 1
    }
  }
  result $covered "keep-out $name" [format "channel %.2f um wide" [expr { ($x1 - $x0) / $dbu }]]
}
foreach inst $macros {
  if { $inst ni $paired } {
    result 0 "macro pair [$inst getName]" "pins on the [pin_side $inst] edge face no partner"
  }
}

# Pins: side, layer, and every port placed. The register port lies west of
# the north row, and clock, reset and scan west of the south row.
set north_row_west [tcl::mathfunc::min {*}[lmap inst $macros { expr { [[$inst getBBox] yMax] == [$core yMax] ? [[$inst getBBox] xMin] : [continue] } }]]
set south_row_west [tcl::mathfunc::min {*}[lmap inst $macros { expr { [[$inst getBBox] yMin] == [$core yMin] ? [[$inst getBBox] xMin] : [continue] } }]]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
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
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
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
  if { $side ne $expected || $layer ni [dict get $edge_layers $expected] } {
    lappend misplaced "$name on the $side edge on $layer"
  } elseif { $side eq "north" && [$box xMax] > $north_row_west } {
    lappend misplaced "$name east of the north row's west end"
  } elseif { $side eq "south" && [$box xMax] > $south_row_west } {
    lappend misplaced "$name east of the south row's west end"
  }
  incr count
}
result [expr { [llength $misplaced] == 0 }] "pins" \
  [expr { [llength $misplaced] == 0 ? "$count ports on their edges and layers" : [join [lrange $misplaced 0 9] ", "] }]

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through scan flops, buffers
# and inverters.
# The next chain element on a net: a scan input, or the net that a buffer or
# inverter on the way to one drives. Repair can hang functional buffers on a
# flop's output too, so a buffer counts only if a scan input or a scan output
# lies behind it.
proc chain_hop { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return [list [[[$iterm getInst] findITerm QN] getNet] 1]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list $net 0]
    }
  }
  if { $depth == 0 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [llength [chain_hop $output [expr { $depth - 1 }]]] > 0 } {
        return [list $output 0]
      }
    }
  }
  return {}
}

proc trace_chain { net } {
  set length 0
  set guard 0
  while { [incr guard] < 100000 } {
    set hop [chain_hop $net 8]
    if { [llength $hop] == 0 } {
      break
    }
    lassign $hop next flop
    if { $next eq $net } {
      break
    }
    incr length $flop
    set net $next
  }
  return [list $length $net]
}

# Only a database that CHECK_STAGE names as a stage ahead of 4_stitch may come
# without chains. Any other is held to all of them, because a stitch that lost
# every chain looks the same as one that has not run yet.
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place" }]
set stitched [expr { $stage ni {2_floorplan 3_pdn 3_scan 4_gpl} }]
set flops [lmap inst [$block getInsts] { expr { [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue] } }]
set visited 0
set broken {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  lassign [trace_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] length end
  set out [$block findBTerm "scan_out\[$chain\]"]
  if { $end eq "NULL" || [$out getNet] ne $end } {
    lappend broken "chain $chain ends away from its output after $length flops"
  }
  incr visited $length
}
if { $visited == 0 && !$stitched } {
  puts "NOTE  scan chains: not stitched yet at $stage, [llength $flops] scan flops"
} else {
  result [expr { [llength $broken] == 0 && $visited == [llength $flops] }] "scan chains" \
    "$visited of [llength $flops] scan flops in $scan_chains chains [join $broken {, }]"
}

if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
