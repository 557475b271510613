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
  # Every report below reads the extraction again for the same reason.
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

# Capture flops
# The resizer swaps the cells that drive a path, not the flop that ends it.
# A faster flop needs less setup time. It also launches its own paths
# sooner, so a swap that leaves less than 5 ps of hold slack at the flop's
# outputs in either mode is taken back.
proc faster_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] } {
    return [[ord::get_db] findMaster $faster]
  }
  return NULL
}

# Worst slack at a cell's outputs over both modes, and at a flop's D pin,
# whose setup and hold times change with its Vt too. A flop's other inputs
# are left out: one of them read -880 ps of setup on the flops of the hold
# misses in run eco-16, which the sign-off's timing does not show.
proc output_slacks { insts property } {
  set worst [dict create]
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach inst $insts {
      set name [$inst getName]
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm getSigType] in {POWER GROUND} || (![$iterm isOutputSignal] && !($sequential && $pin eq "D")) } {
          continue
        }
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] $property]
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

set capture_swaps 0
set rejected_flops [dict create]
foreach round {1 2 3} {
  set flops [dict create]
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if { $iterm eq "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^S?DF} [[$inst getMaster] getName]] && [faster_master [$inst getMaster]] ne "NULL"
           && ![dict exists $rejected_flops [$inst getName]] } {
        dict set flops [$inst getName] [list $inst [$inst getMaster] [get_property $path slack]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  if { [dict size $flops] == 0 } {
    break
  }

  set insts {}
  dict for {name item} $flops {
    set inst [lindex $item 0]
    $inst swapMaster [faster_master [$inst getMaster]]
    lappend insts $inst
  }
  set holds [output_slacks $insts slack_min]
  set kept 0
  dict for {name item} $flops {
    lassign $item inst before setup_slack
    if { [dict exists $holds $name] && [dict get $holds $name] < 5.0 } {
      $inst swapMaster $before
      dict set rejected_flops $name 1
      puts [format "vt: setup %.1f ps, capture %s kept (hold %.1f ps)" $setup_slack $name [dict get $holds $name]]
    } else {
      incr kept
      puts [format "vt: setup %.1f ps, capture %s %s to %s" $setup_slack $name [$before getName] [[$inst getMaster] getName]]
    }
  }
  incr capture_swaps $kept
  if { $kept == 0 } {
    break
  }
}

# Capture clocks
# An endpoint whose flop is at the fastest Vt can still gain from a later
# clock, so its leaf clock buffer takes a slower Vt. Every flop on that leaf
# moves with it, and the swap is taken back if any of them is left with less
# than 5 ps of setup slack at its output or of hold slack at its inputs.
proc slower_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] } {
    return [[ord::get_db] findMaster $slower]
  }
  return NULL
}

proc clock_sinks { buffer } {
  set sinks {}
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach sink [[$iterm getNet] getITerms] {
        if { [$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential] } {
          lappend sinks [$sink getInst]
        }
      }
    }
  }
  return $sinks
}

# Least setup slack at the outputs and least hold slack at the inputs of a
# group of flops, over both modes
proc flop_margin { flops } {
  set margin 1e6
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach flop $flops {
      foreach iterm [$flop getITerms] {
        if { [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK" } {
          continue
        }
        set property [expr { [$iterm isOutputSignal] ? "slack_max" : "slack_min" }]
        set slack [get_property [get_pins [$flop getName]/[[$iterm getMTerm] getName]] $property]
        if { $slack ne "" && $slack ne "INF" && $slack < $margin } {
          set margin $slack
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  return $margin
}

set leaf_swaps 0
set rejected_leaves [dict create]
foreach round {1 2 3} {
  set leaves [dict create]
  foreach {scan_en scan_mode} {0 0 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if { $iterm eq "NULL" || ![regexp {^S?DF} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set clock [[$iterm getInst] findITerm CLK]
      if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$clock getNet] getITerms] {
        set buffer [$driver getInst]
        if { [$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]
             && [slower_master [$buffer getMaster]] ne "NULL" && ![dict exists $rejected_leaves [$buffer getName]] } {
          dict set leaves [$buffer getName] [list $buffer [get_property $path slack]]
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  if { [dict size $leaves] == 0 } {
    break
  }

  set kept 0
  dict for {name item} $leaves {
    lassign $item buffer setup_slack
    set before [$buffer getMaster]
    $buffer swapMaster [slower_master $before]
    set margin [flop_margin [clock_sinks $buffer]]
    if { $margin < 5.0 } {
      $buffer swapMaster $before
      dict set rejected_leaves $name 1
      puts [format "vt: setup %.1f ps, leaf %s kept (%.1f ps left on its flops)" $setup_slack $name $margin]
    } else {
      incr kept
      puts [format "vt: setup %.1f ps, leaf %s %s to %s" $setup_slack $name [$before getName] [[$buffer getMaster] getName]]
    }
  }
  incr leaf_swaps $kept
  if { $kept == 0 } {
    break
  }
}

read_extraction
utl::teeFileAppendBegin $report/vt.txt
report_modes "setup swaps, extracted"
utl::teeFileEnd

# Hold
# The resizer mends hold only with buffers, which would need new wires.
# On each path that misses hold at FF, the cell nearest the endpoint that
# has a slower Vt takes it. A swap that leaves less than 5 ps of setup slack
# at the cell's outputs in either mode is taken back, and the next cell of
# the path is tried in the next round.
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
  set setups [output_slacks $insts slack_max]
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

read_extraction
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
puts "vt: $swaps cells swapped ($capture_swaps capture flops, $leaf_swaps leaf clock buffers, $hold_swaps for hold), [dict size $kept_wires] wires kept, [llength $lost] lost"
utl::teeFileEnd
write_db $build/5_vt.odb
