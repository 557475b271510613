# Vt swaps on the routed ECO, timed on its extraction
# A cell that changes only its Vt keeps its layout, pins and wires, so the
# extraction of the routed ECO stays exact and no net is routed again.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_modes.tcl

load_corners 5_eco
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set report $build/reports/5_vt
file mkdir $report

proc read_extraction { } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/reports/5_eco/eco.spef
  }
}
read_extraction

utl::teeFileBegin $report/vt.txt
report_modes "routed ECO, extracted"
utl::teeFileEnd

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Wires held apart
# The resizer's swaps reach the global router's callbacks, which crash
# with the router closed and take the wires off the cell's nets with it
# open (design review L22). Every wire is detached from its net for the
# swaps and attached again afterwards.
set kept_wires [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    set wire [$net getWire]
    $wire detach
    dict set kept_wires [$net getName] $wire
  }
}
set_routing_capacity
global_route -start_incremental

# Setup
# Scan flops take a faster Vt too, which the flow's list of cells otherwise
# bars, since it keeps synthesis and repair from placing scan flops.
set dont_use {}
foreach pattern [setting FLOW_DONT_USE] {
  if { $pattern ne "SDF*" } {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

set previous 0
foreach round {1 2 3} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]

  # The resizer estimates the nets of a swapped cell, whose extraction holds.
  read_extraction
  set worst 1.0
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    set worst [expr { min($worst, [sta::worst_slack_scene [sta::find_scene slow] max]) }]
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  puts [format "vt: setup round %d, %.1f ps" $round [expr { $worst * 1e12 }]]
  if { $worst >= 0 || ($round > 1 && $worst <= $previous) } {
    break
  }
  set previous $worst
}

utl::teeFileAppendBegin $report/vt.txt
report_modes "setup swaps, extracted"
utl::teeFileEnd

# Hold
# The resizer mends hold only with buffers, which would need new wires.
# On each path that misses hold at FF, the cell nearest the endpoint that
# has a slower Vt takes it. A swap that leaves less than 5 ps of setup slack
# at the cell's outputs in either mode is taken back, and the next cell of
# the path is tried in the next round.
proc slower_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] } {
    return [[ord::get_db] findMaster $slower]
  }
  return NULL
}

proc output_setup_slacks { insts } {
  set worst [dict create]
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach inst $insts {
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if { $slack eq "" || $slack eq "INF" } {
          continue
        }
        if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
          dict set worst $name $slack
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  return $worst
}

set hold_swaps 0
set rejected [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  set paths {}
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -corner fast] {
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [slower_master [$inst getMaster]] eq "NULL" } {
          continue
        }
        lappend cells $inst
      }
      lappend paths [list [get_property $path slack] $cells]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]

  set swapped [dict create]
  foreach item $paths {
    lassign $item hold_slack cells
    foreach inst $cells {
      set name [$inst getName]
      if { [dict exists $swapped $name] } {
        break
      }
      if { [dict exists $rejected $name] } {
        continue
      }
      dict set swapped $name [list $inst [$inst getMaster] $hold_slack]
      $inst swapMaster [slower_master [$inst getMaster]]
      break
    }
  }
  if { [dict size $swapped] == 0 } {
    break
  }

  set insts {}
  dict for {name item} $swapped {
    lappend insts [lindex $item 0]
  }
  set setups [output_setup_slacks $insts]
  dict for {name item} $swapped {
    lassign $item inst before hold_slack
    set setup [expr { [dict exists $setups $name] ? [dict get $setups $name] : "INF" }]
    if { $setup ne "INF" && $setup < 5.0 } {
      $inst swapMaster $before
      dict set rejected $name 1
      puts [format "vt: hold %.1f ps, %s back to %s (setup %.1f ps)" $hold_slack $name [$before getName] $setup]
    } else {
      incr hold_swaps
      puts [format "vt: hold %.1f ps, %s %s to %s" $hold_slack $name [$before getName] [[$inst getMaster] getName]]
    }
  }
}

utl::teeFileAppendBegin $report/vt.txt
report_modes "hold swaps, extracted"
utl::teeFileEnd

global_route -end_incremental

# Wires back
set lost {}
dict for {name wire} $kept_wires {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] ne "NULL" } {
    odb::dbWire_destroy $wire
    lappend lost $name
  } else {
    $wire attach $net
  }
}

set swaps 0
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [$inst getMaster] } {
    incr swaps
  }
}
utl::teeFileAppendBegin $report/vt.txt
puts "vt: $swaps cells swapped ($hold_swaps for hold), [dict size $kept_wires] wires kept, [llength $lost] lost"
utl::teeFileEnd
write_db $build/5_vt.odb
