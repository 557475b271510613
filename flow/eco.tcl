# Timing ECO on the routed database: repair and legalise the change, and give its nets new guides

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set block [ord::get_db_block]
set report $build/reports/5_eco
file mkdir $report

set clock_layers [clock_layers]
set_wire_rc -clock -layers $clock_layers

# Signal wires are estimated on M2 and M3. On signoff-09's routed database
# the platform's average read -5.9 ps where the extraction reads -70.1 ps,
# and M2 and M3 read -74.1 ps over 1,412 endpoints against 1,425 (run eco-10).
set_wire_rc -signal -layers {M2 M3}
set_routing_capacity

# Only the nets that the repair changes are estimated here, and they route
# worse than the rest. In signoff-11 the changed and new nets over 5 fF
# extracted at 1.18 times the R*C of this estimate, the unchanged ones at
# 0.87 (run eco-14), so their R and C per micron are raised by 10%.
set tech [[ord::get_db] getTech]
foreach name {M2 M3} {
  set layer [$tech findLayer $name]
  lassign [est::dblayer_wire_rc $layer] resistance capacitance
  set resistance [expr { $resistance * 1.1 }]
  set capacitance [expr { $capacitance * 1.1 }]
  foreach scene [sta::scenes] {
    if { [$layer getDirection] eq "HORIZONTAL" } {
      est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    } else {
      est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
    }
  }
}

# Routed nets take their extracted parasitics, and every net that the
# repair creates or changes is estimated from placement again. Without the
# estimate the new nets fell back to wire-load models, which give no wire at
# all, so the ECO's long-wire buffers read as met and missed by up to 70 ps
# once routed (run signoff-08).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report/routed.spef
}

source [file dirname [info script]]/eco_modes.tcl

utl::teeFileBegin $report/eco.txt
report_modes "routed"
utl::teeFileEnd

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Pins of every routed net, to find the nets that the repair changes
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Repair
# The repair changes cells only where they stand: faster Vt and larger
# sizes, no buffer taken out or put in, no gate cloned. In signoff-11 the
# routed change read 80 ps worse than its estimate, because the repair had
# removed 108 buffers and added 300 on long wires, and those nets came out
# longer than their straight estimate (on the worst path a 54 um net of a
# removed buffer doubled its RC through a detour). A swap or a larger size
# changes no net's pins, so each net keeps its place (run eco-14).
#
# The global router's incremental mode is open during the repair. Closed,
# its callbacks crashed the first Vt swap (signal 11 in addDirtyNet). Open,
# the resizer builds buffer trees from global routes, which the stored
# guides of a detailed-routed database do not form (RSZ-0074), so buffering
# stays off in the setup repair. The router also takes the wires off every
# net of a changed cell, so the detailed router routes those nets again
# (2,077 in run signoff-12, see design review L22).
global_route -start_incremental

# Slew and capacitance, with the inputs that the constraints hold released:
# repair_design leaves held nets alone. On signoff-10's routed database it
# finds nothing to repair.
set held [held_inputs]
dict for {port value} $held {
  unset_case_analysis [get_ports $port]
}
repair_design
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

set moves {-skip_last_gasp -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}$moves -repair_tns 100
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -setup {*}$moves -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold with scan_en free sees the functional and the scan inputs at once.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

utl::teeFileAppendBegin $report/eco.txt
report_modes "repaired, routed nets extracted, new nets estimated"
utl::teeFileEnd

# Changed nets
# A net is routed again if it is new, if its pins changed (a buffer took
# some of its loads, a clone or a pin swap moved them), or if it reaches a
# cell whose width changed and which is therefore legalised again.
set changed [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net] } {
    dict set changed $name $net
  }
}

# Placement of new and resized cells
# Cells whose width did not change (Vt swaps among them) keep their place,
# so every such cell is locked while the new ones are legalised.
set moved {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [dict exists $masters $name] && [[dict get $masters $name] getWidth] == [$master getWidth] } {
    if { [dict get $masters $name] ne $master } {
      incr swapped
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed [$net getName] $net
    }
  }
}

# V1 corners at cell cuts
# The deck wants 23 nm corner to corner between V1 cuts, and the technology
# LEF gives the router only its 18 nm edge spacing. The router met that
# against the cuts inside clock gate cells and left V1 cuts 18.4 and 20.6 nm
# from them (drc marker of signoff-08; three such pairs in signoff-09's
# layout, four in signoff-10's routing). Each such cell cut gets a V1
# obstruction 5 nm wider on every side for the ECO's router, and the net of
# the router's cut is routed again. eco_route.tcl removes the obstructions.
set v1 [[[ord::get_db] getTech] findLayer V1]
set cell_cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $cell_cuts $name] } {
    set cuts {}
    foreach obs [$master getObstructions] {
      if { [$obs getTechLayer] eq $v1 } {
        lappend cuts [list [expr { ([$obs xMin] + [$obs xMax]) / 2 }] [expr { ([$obs yMin] + [$obs yMax]) / 2 }]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] eq $v1 } {
            lappend cuts [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
          }
        }
      }
    }
    dict set cell_cuts $name $cuts
  }
}

# Cell cuts in bins of 1 um, placed
set bin 1000
set cut_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cuts [dict get $cell_cuts [$master getName]]
  if { [llength $cuts] == 0 } {
    continue
  }
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  foreach cut $cuts {
    lassign $cut x y
    if { $orient in {MY R180} } {
      set x [expr { [$master getWidth] - $x }]
    }
    if { $orient in {MX R180} } {
      set y [expr { [$master getHeight] - $y }]
    }
    set x [expr { [$bbox xMin] + $x }]
    set y [expr { [$bbox yMin] + $y }]
    dict lappend cut_bins "[expr { $x / $bin }],[expr { $y / $bin }]" [list $x $y]
  }
}

# Router cuts (VIA12, 18 nm square) against the cell cuts nearby
set cut_size 18
set corner_space 23
set corner_cuts [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] in {POWER GROUND} || $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op != $::odb::dbWireDecoder_TECH_VIA || [[$decoder getTechVia] getName] ne "VIA12" } {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr { $x / $bin + $dx }],[expr { $y / $bin + $dy }]"
        if { ![dict exists $cut_bins $key] } {
          continue
        }
        foreach cut [dict get $cut_bins $key] {
          lassign $cut cx cy
          set gap_x [expr { abs($x - $cx) - $cut_size }]
          set gap_y [expr { abs($y - $cy) - $cut_size }]
          if { $gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $corner_space } {
            dict set corner_cuts "$cx,$cy" [list $cx $cy]
            dict set changed [$net getName] $net
          }
        }
      }
    }
  }
}
set half [expr { $cut_size / 2 + $corner_space - $cut_size }]
dict for {key cut} $corner_cuts {
  lassign $cut cx cy
  odb::dbObstruction_create $block $v1 [expr { $cx - $half }] [expr { $cy - $half }] [expr { $cx + $half }] [expr { $cy + $half }]
}
puts "eco: [dict size $corner_cuts] cell V1 cuts with a router V1 under $corner_space nm corner to corner"

# Guides for the changed nets
# The incremental router gives guides only to nets created or changed while
# it is open, and a net without guides was left unrouted (1,274 of them in
# run signoff-09). Legalisation and the V1 check change nets after the
# resizer, so every changed net is made again under its own name, with its
# pins moved over, and loses its old wires and guides with the old net.
proc renew_net { net } {
  set block [$net getBlock]
  set name [$net getName]
  set renewed [odb::dbNet_create $block "${name}__renewed"]
  $renewed setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    $renewed setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $renewed
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  $renewed rename $name
  return $renewed
}

set rerouted 0
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    incr rerouted
  }
  dict set changed $name [renew_net $net]
}
global_route -end_incremental -congestion_report_file $report/congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco: [llength $moved] new or resized cells, $swapped swapped in place, [dict size $changed] changed nets ($rerouted with wires removed), $unrouted nets without wires"

# The change is routed in a session of its own (eco_route.tcl), which reads
# constraints and parasitics only once the routed database is written.
# Routed here, the router's memory came on top of both corners' timing and
# parasitics (42.5 GB at six threads in run signoff-07).
write_db $build/5_eco_placed.odb
