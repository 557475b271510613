# Macro clock pins joined to the register tree
# Each macro gets a BUFx4 beside its clock pin, fed from the clk tree net
# whose arrival puts the pin 15 ps ahead of the flops' mean at the slow
# corner, the middle of the 5 to 25 ps window. The buffer keeps the macro's
# 25 fF off the flops' leaf nets.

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

# Nets of the tree built on clk itself, above no clock gate
proc tree_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { ![string match clknet_* $name] } {
      continue
    }
    set upper $net
    while { [set driver [output_pin $upper]] ne "" } {
      if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
    }
    if { [$upper getName] eq "clk" && [output_pin $upper] eq "" } {
      lappend nets $net
    }
  }
  return $nets
}

# The tree net whose latency plus the delay to the pin comes nearest the
# target. That delay is the buffer's (20 ps until measured) plus the wire
# ahead of it, which grows with the square of its length: the wire's share
# is scaled from the wire delay measured on the current source, and before
# any measurement only sources within 60 um are taken.
proc nearest_source { candidates x y target wire_share { buffer_delay 20.0 } } {
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net latency cx cy
    set distance [expr { (abs($cx - $x) + abs($cy - $y)) / 1000.0 }]
    if { $wire_share eq "" } {
      if { $distance > 60.0 } {
        continue
      }
      set delay $buffer_delay
    } else {
      set delay [expr { $buffer_delay + $wire_share * $distance * $distance }]
    }
    set error [expr { abs($latency + $delay - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best eq "" && $wire_share eq "" } {
    return [nearest_source $candidates $x $y $target 0.01]
  }
  if { $best eq "" } {
    error "no clock tree net for a macro at $x $y"
  }
  return $best
}

# Wire delay per square um, from a measured delay over a source's distance
proc wire_share { delay distance } {
  set distance [expr { max($distance / 1000.0, 5.0) }]
  return [expr { max($delay, 0.0) / ($distance * $distance) }]
}

proc attach_macro_clocks { macro_pins report_file } {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set mean [mean_clock_arrival clk slow]
  set target [expr { $mean - 15.0 }]

  set candidates {}
  foreach net [tree_nets] {
    set driver [output_pin $net]
    lassign [$driver getAvgXY] ok x y
    lappend candidates [list $net [clock_latency [pin_name $driver] clk slow] $x $y]
  }
  puts "macro clocks: flop mean [format %.1f $mean] ps, [llength $candidates] tree nets"

  # First choice within 60 um of the pin
  set buffers {}
  set index 0
  foreach pin $macro_pins {
    lassign [$pin getAvgXY] ok x y
    set inst [odb::dbInst_create $block $buffer clkbuf_macro_$index]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $pin connect $net
    set source [nearest_source $candidates $x $y $target ""]
    [$inst findITerm A] connect $source
    lappend buffers [list $inst $pin $x $y]
    incr index
  }
  estimate_parasitics -placement

  # Each pass measures every pin and picks again with the wire delay scaled
  # from that measurement. A pass can still land a pin further off than the
  # one before, so each macro keeps the best source that was measured.
  set best {}
  foreach pass {1 2 3 4} {
    foreach entry $buffers {
      lassign $entry inst pin x y
      set source_net [[$inst findITerm A] getNet]
      set latency [clock_latency [pin_name $pin] clk slow]
      set error [expr { abs($latency - $target) }]
      set name [$inst getName]
      if { ![dict exists $best $name] || $error < [lindex [dict get $best $name] 1] } {
        dict set best $name [list $source_net $error]
      }
      if { $pass == 4 } {
        continue
      }
      set driver [output_pin $source_net]
      set source_latency [clock_latency [pin_name $driver] clk slow]
      set input_latency [clock_latency [pin_name [$inst findITerm A]] clk slow]
      lassign [$driver getAvgXY] ok sx sy
      set share [wire_share [expr { $input_latency - $source_latency }] [expr { abs($sx - $x) + abs($sy - $y) }]]
      set source [nearest_source $candidates $x $y $target $share [expr { $latency - $input_latency }]]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $source
    }
    estimate_parasitics -placement
  }
  foreach entry $buffers {
    set inst [lindex $entry 0]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [lindex [dict get $best [$inst getName]] 0]
  }
  estimate_parasitics -placement

  set file [open $report_file w]
  puts $file [format "%-50s %10s %10s" macro slow_ps fast_ps]
  puts $file [format "%-50s %10.1f %10.1f" "flop mean" $mean [mean_clock_arrival clk fast]]
  foreach entry $buffers {
    lassign $entry inst pin
    puts $file [format "%-50s %10.1f %10.1f" [[$pin getInst] getName] \
      [clock_latency [pin_name $pin] clk slow] [clock_latency [pin_name $pin] clk fast]]
  }
  close $file
  puts [exec cat $report_file]
}
