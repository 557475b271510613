# Routing of the ECO, then its slack on the extracted wires

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_modes.tcl

load_corners 5_eco_placed
set report $build/reports/5_eco

# Router
# It runs until it finds no violation, as in detail_route.tcl. Its first
# pass covers the whole die again: in run signoff-07 that single pass left
# 8,616 violations on a database routed to none. The session holds no timing
# while it routes, and the router's memory follows the area routed more than
# its threads (signoff-15's first session peaked at 40.9 GB at eight, as
# signoff-13's had at six), so it runs at twelve, as detailed routing does.
set_thread_count [expr { min([ord::thread_count], 12) }]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]

# Wires that cross a pin
proc crossing_nets { box } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { [$net getSigType] in {POWER GROUND} || $wire eq "NULL" } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] } {
        set previous {}
        continue
      }
      if { $op ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_TECH_VIA] } {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous eq "" } {
        set previous $point
      }
      lassign $box x0 y0 x1 y1
      lassign $point x y
      lassign $previous px py
      if { max($x, $px) >= $x0 && min($x, $px) <= $x1 && max($y, $py) >= $y0 && min($y, $py) <= $y1 } {
        lappend names [$net getName]
        break
      }
      set previous $point
    }
  }
  return $names
}

# A pin without access (DRT-1231) stops the router. It met one in signoff-10
# on an egress data flop that the ECO did not touch, whose D pin lay under
# M3 wires of three other nets. The pin's net and every net whose wire
# crosses the pin lose their wires and keep their guides. Starting the router
# again in the same session passed the pin in signoff-11, but its count then
# stayed at the first attempt's 8,116 violations through 64 passes, and the
# extracted setup fell from -63.3 to -102.3 ps. So the session records the
# pin and stops, and the next attempt starts from the placed database with
# those wires removed before the router runs.
set no_access_file $report/no_access.txt
set no_access {}
if { [file exists $no_access_file] } {
  set file [open $no_access_file]
  set no_access [split [string trim [read $file]] \n]
  close $file
}

# Pins known without access
# The first session stopped on the first pin after 36 minutes in run
# signoff-14 and on the second after an hour in signoff-15, whose placement
# and global routing were the same. Detailed routing does not repeat
# exactly, so a rebuild can meet either pin or neither. The nets near a pin
# that is not met only lose their wires and are routed again from their
# guides.
foreach pin [list {u_egress.g_entry\[15\].data_q\[72\]$_DFF_P_/D} {u_egress.g_entry\[8\].hdr_q\[47\]$_DFF_P_/SE}] {
  if { $pin ni $no_access && [[ord::get_db_block] findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]] ne "NULL" } {
    lappend no_access $pin
  }
}

foreach pin $no_access {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "eco route: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  set box [$iterm getBBox]
  set margin 60
  set names [crossing_nets [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
                                 [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]]
  lappend names [[$iterm getNet] getName]
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: $pin had no access before, wires removed from [llength [lsort -unique $names]] nets"
}

# Nets with a non-default rule
# The router's first pass goes over the whole die and reworks routed nets in
# place. In signoff-11 it took the M6 segment between trunk_tap2 and the
# trunk driver out of clknet_trunk_trunk_h1_v0 and left an M6 stub, an open
# that it did not count. Every net that it routed from its guides alone, the
# 2,978 changed nets among them, came out whole. So the trunk and the other
# nets with a non-default rule lose their wires here and keep their guides.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco route: wires removed from $cleared nets with a non-default rule"

utl::teeFileBegin $report/route.log
if { [catch { detailed_route -output_drc $report/drc.rpt -drc_report_iter_step 5 -verbose 1 } message] } {
  utl::teeFileEnd
  set log [open $report/route.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if { [llength $pins] == 0 } {
    error $message
  }
  set file [open $no_access_file a]
  foreach {match pin} $pins {
    puts $file $pin
    puts "eco route: no access to $pin, the next attempt starts without the wires near it"
  }
  close $file
  exit 2
}
utl::teeFileEnd

# The V1 obstructions that eco.tcl put beside cell cuts served only the router.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "V1" } {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $build/5_eco.odb

# Slack on the routed change
# The extraction rewrites the wires in this session, so it follows write_db.
set_parasitics
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report/eco.spef
}
utl::teeFileAppendBegin $report/eco.txt
report_modes "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
