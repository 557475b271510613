# Clock report of one corner: insertion delay and skew at flops and macro clock pins
# Usage: TARGET_DB=build/flow/6_final.odb CORNER=SS TARGET_OUT=build/targets/clock BUILD=build/flow
#        openroad -no_init -exit scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set database $::env(TARGET_DB)
set corner $::env(CORNER)
set out $::env(TARGET_OUT)
file mkdir $out
set report [open $out/$corner.txt w]
set failures 0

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
  close $::report
  exit [expr { $::failures > 0 }]
}

line "database: $database, corner $corner"
if { ![file exists $database] || $corner ni {SS FF} } {
  result 0 "clock report" "needs an existing database and CORNER SS or FF"
  finish
}

# Libraries of this corner only. The macros have a typical view alone,
# which both corners use.
source $platform/liberty_suppressions.tcl
foreach vt [setting ASAP7_USE_VT] {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro [setting MACRO_MASTERS] {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# Functional constraints with the tree built, so clocks propagate
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_parasitics

# Parasitics
# A routed database is extracted with the platform's rules. Otherwise the
# nets are routed globally and estimated from that, and the report says so.
# Nets with a single pin (tie cells, unused outputs) carry no wire.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr signal_nets
    if { [$net getWire] ne "NULL" } {
      incr wired_nets
    }
  }
}
if { $signal_nets > 0 && $wired_nets >= 0.99 * $signal_nets } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef
  line "parasitics: extracted with rcx_patterns.rules from the routing of $wired_nets of $signal_nets nets"
} else {
  # Clock wires as the tree was built and is routed
  set_wire_rc -clock -layers [clock_layers]
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
  global_route
  estimate_parasitics -global_routing
  line "parasitics: ESTIMATED from global routing, since only $wired_nets of $signal_nets nets are routed"
}

# Sinks
# Every register clock pin but the clock gates', which are tree nodes, and
# every macro clock pin
proc arrivals { clock pins } {
  set values {}
  set missing {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap object [get_property $pin clocks] { get_name $object }]
    if { $clock ni $clocks || ![string is double -strict $arrival] } {
      lappend missing [get_full_name $pin]
      continue
    }
    dict set values [get_full_name $pin] $arrival
  }
  if { [llength $missing] > 0 } {
    result 0 "$clock arrival" "[llength $missing] sinks without $clock: [join [lrange $missing 0 4] {, }]"
  }
  return $values
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

line "arrivals: late, rising, from each clock's source pin, with the SDC's derates"

set macro_clock_pins {}
set macro_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [get_pins [$inst getName]/clk]
    lappend macro_clock_pins $pin
    lappend macro_names [get_full_name [get_cells -of_objects $pin]]
  }
}
if { [llength $macro_clock_pins] == 0 } {
  result 0 "macro clock pins" "no macros in $database"
}

set insertion_limit 350.0
set skew_limit 80.0
foreach clock {clk csr_clk} {
  # all_registers counts the macros too, which have a setup check at their clock
  set flop_pins [lmap pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    expr { [string match ICG* [get_property $cell ref_name]] || [get_full_name $cell] in $macro_names ? [continue] : $pin }
  }]
  set flops [arrivals $clock $flop_pins]
  set macros {}
  if { $clock eq "clk" } {
    set macros [arrivals $clock $macro_clock_pins]
  }
  if { [dict size $flops] == 0 } {
    result 0 "$clock sinks" "no register clock pins"
    continue
  }
  set flop_values [dict values $flops]
  set all_values [concat $flop_values [dict values $macros]]
  set flop_mean [mean $flop_values]
  set earliest [tcl::mathfunc::min {*}$all_values]
  set latest [tcl::mathfunc::max {*}$all_values]
  line ""
  line [format "%s at %s: %d flop and %d macro clock pins" $clock $corner [dict size $flops] [dict size $macros]]
  set ordered [lsort -real -stride 2 -index 1 $flops]
  line [format "      flops  %6.1f to %6.1f ps, mean %6.1f ps, earliest %s, latest %s" [lindex $ordered 1] \
    [lindex $ordered end] $flop_mean [lindex $ordered 0] [lindex $ordered end-1]]
  result [expr { $latest <= $insertion_limit }] "$clock insertion" \
    [format "%.1f ps at most, limit %.0f ps" $latest $insertion_limit]
  result [expr { $latest - $earliest <= $skew_limit }] "$clock skew" \
    [format "%.1f ps over flops and macro pins, limit %.0f ps" [expr { $latest - $earliest }] $skew_limit]

  # The design's own window: flops within 30 ps of their mean, and macro
  # pins 5 to 25 ps before it. A miss here is reported, not failed.
  set flop_spread [expr { max([tcl::mathfunc::max {*}$flop_values] - $flop_mean, $flop_mean - [tcl::mathfunc::min {*}$flop_values]) }]
  line [format "%-5s budget flops: within %.1f ps of their mean, budget 30 ps" \
    [expr { $flop_spread <= 30.0 ? "OK" : "OVER" }] $flop_spread]
  if { [dict size $macros] > 0 } {
    set offsets [lmap value [dict values $macros] { expr { $value - $flop_mean } }]
    set inside [llength [lmap offset $offsets { expr { $offset >= -25.0 && $offset <= -5.0 ? 1 : [continue] } }]]
    line [format "%-5s budget macro pins: %.1f to %.1f ps against the flop mean, %d of %d within -25 to -5 ps" \
      [expr { $inside == [llength $offsets] ? "OK" : "OVER" }] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] $inside [llength $offsets]]
    dict for {pin value} $macros {
      line [format "      %-28s %6.1f ps, %+6.1f ps" $pin $value [expr { $value - $flop_mean }]]
    }
  }
}

finish
