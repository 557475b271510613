# Clock gates at the leaves
#
# Each gate is cloned so that every copy drives one compact group of at most
# 16 of its registers within 30 um directly, as a leaf buffer of the tree
# would. The copies share the gate's enable and test enable. The tree
# builder hangs the copies of a region, with its macros, on a branch of
# their own, which it balances against the registers' branch, so no free
# branch waits for a gate. Groups of 32 with no bound on their span read up
# to 112 ps of slew at TT once routed (run cts-06).

# Latency of a pin's rising clock edge in ps, midway between early and late
proc clock_latency { pin clock corner } {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set latencies [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $latencies $clock $corner] } {
    # A new search fills in clock network pins that the last one left out
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set latencies [::clock_arrival::at_vertex $vertex rise]
  }
  if { ![dict exists $latencies $clock $corner] } {
    error "no $clock latency at $pin"
  }
  return [sta::time_sta_ui [dict get $latencies $clock $corner]]
}

proc output_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc gate_sinks { gate } {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Halves a group of sinks across its longer side until each part holds at
# most size sinks within a box of span by span (dbu)
proc sink_groups { sinks size span } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
                 [sink_groups [lrange $sorted $half end] $size $span]]
}

proc place_at_centre { inst sinks } {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  $inst setLocation [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]
  $inst setPlacementStatus PLACED
}

# Returns every gate after cloning, each with its clock input open
proc clone_gates_to_leaves { group_size group_span } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }

  set result {}
  foreach gate $gates {
    $gate swapMaster $master
    [$gate findITerm CLK] disconnect
    set net_name [[[$gate findITerm GCLK] getNet] getName]
    set index 0
    foreach sinks [sink_groups [gate_sinks $gate] $group_size [expr { round($group_span * [$block getDbUnitsPerMicron]) }]] {
      # The gate itself keeps the first group.
      if { $index == 0 } {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
        foreach term {ENA SE} {
          [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block "${net_name}_leaf$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $sinks {
          $sink disconnect
          $sink connect $net
        }
      }
      place_at_centre $copy $sinks
      lappend result $copy
      dict set ::gate_registers [$copy getName] [lmap sink $sinks { pin_name $sink }]
      incr index
    }
  }
  return $result
}

proc mean_latency { pins clock corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_latency $pin $clock $corner] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The upright tree nets above a net, nearest first, with their latencies.
# Trunk inverters flip the clock, so a net counts only after an even number.
proc upright_ancestors { net } {
  set found {}
  set inversions 0
  while { [set driver [output_pin $net]] ne "" } {
    set master [[[$driver getInst] getMaster] getName]
    if { [string match CKINV* $master] } {
      incr inversions
    } elseif { ![string match BUF* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $inversions % 2 == 0 && [output_pin $net] ne "" } {
      lappend found [list $net [clock_latency [pin_name [output_pin $net]] clk slow]]
    }
  }
  return $found
}

# Moves a gate's clock input up the tree where that brings its registers
# nearer the mean of all registers at the slow corner. Two passes, the
# second with the loads of the first in place.
proc lift_gate_clocks { gates } {
  foreach pass {1 2} {
    set target [mean_clock_arrival clk slow]
    set moved 0
    foreach gate $gates {
      set net [[$gate findITerm CLK] getNet]
      set input [clock_latency [pin_name [$gate findITerm CLK]] clk slow]
      set gated [mean_latency [dict get $::gate_registers [$gate getName]] clk slow]
      set source_latency [clock_latency [pin_name [output_pin $net]] clk slow]
      set below [expr { $gated - $source_latency }]
      set best $net
      set best_error [expr { abs($gated - $target) }]
      foreach ancestor [upright_ancestors $net] {
        lassign $ancestor upper latency
        set error [expr { abs($latency + $below - $target) }]
        if { $error < $best_error } {
          set best $upper
          set best_error $error
        }
      }
      if { $best ne $net } {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
        incr moved
      }
    }
    estimate_parasitics -placement
    puts "clock gates: pass $pass, register mean [format %.1f $target] ps, $moved of [llength $gates] gates moved up"
  }
}

proc report_gate_clocks { gates report_file } {
  set file [open $report_file w]
  puts $file [format "%-60s %8s %10s %10s" gate registers slow_ps fast_ps]
  puts $file [format "%-60s %8s %10.1f %10.1f" "register mean" "" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  foreach gate $gates {
    set sinks [dict get $::gate_registers [$gate getName]]
    puts $file [format "%-60s %8d %10.1f %10.1f" [$gate getName] [llength $sinks] \
      [mean_latency $sinks clk slow] [mean_latency $sinks clk fast]]
  }
  close $file
}

# Worst slew over the load pins of a net, in ps
proc load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [get_pins [pin_name $iterm]] slew_max]) }]
    }
  }
  return $worst
}

set ::clock_splits 0

# Repairs the tree buffers whose loads see more than limit ps of slew. A
# buffer is first swapped for the BUFx24, which has the same input
# capacitance, then split in two beside itself, each half of its loads
# under a copy at their centre. Neither adds a level, so the branch only
# gets faster. Returns the drivers whose loads are still over, trunk and
# gates included.
proc repair_clock_slew { limit } {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set resized 0
  set split 0
  for { set round 1 } { $round <= 8 } { incr round } {
    estimate_parasitics -placement
    set changed 0
    set buffers [lmap inst [$block getInsts] { expr { [string match clkbuf_* [$inst getName]] ? $inst : [continue] } }]
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      if { $net eq "NULL" || [load_slew $net] <= $limit } {
        continue
      }
      if { [$inst getMaster] ne $strong } {
        $inst swapMaster $strong
        incr resized
        incr changed
        continue
      }
      set sinks [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $sinks] < 2 } {
        continue
      }
      lassign [sink_groups $sinks [expr { ([llength $sinks] + 1) / 2 }] 1e9] kept moved
      incr ::clock_splits
      set copy [odb::dbInst_create $block $strong "[$inst getName]_split$::clock_splits"]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$::clock_splits"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach sink $moved {
        $sink disconnect
        $sink connect $copy_net
      }
      place_at_centre $inst $kept
      place_at_centre $copy $moved
      incr split
      incr changed
    }
    puts "clock slew: round $round, $changed buffers changed"
    if { $changed == 0 } {
      break
    }
  }
  estimate_parasitics -placement
  puts "clock slew: $resized buffers swapped for BUFx24, $split split"

  # What is left over the limit, by driver
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match clkbuf_* [$inst getName]] && ![string match trunk_* [$inst getName]] && ![string match ICG* $master] } {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    if { $net ne "NULL" && [load_slew $net] > $limit } {
      lappend left [format "%s (%s) %.1f ps" [$inst getName] $master [load_slew $net]]
    }
  }
  return $left
}
