# Agreement between the hand-off views

source [file dirname [info script]]/handoff_common.tcl

set corners {ss tt ff}
set modes {func shift}
set failures 0

proc check { ok message } {
  puts "[expr { $ok ? "pass" : "FAIL" }]  $message"
  if { !$ok } {
    incr ::failures
  }
}

proc same_names { list_a list_b } {
  return [expr { [lsort $list_a] eq [lsort $list_b] }]
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Bus bits as ranges, as in fab_req_hdr[71:127]
proc bit_ranges { names } {
  set bits {}
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend bits $bus $bit
    } else {
      dict set bits $name {}
    }
  }
  set ranges {}
  dict for {bus list} $bits {
    if { [llength $list] == 0 } {
      lappend ranges $bus
      continue
    }
    set list [lsort -integer $list]
    set first [lindex $list 0]
    set last $first
    foreach bit [concat [lrange $list 1 end] none] {
      if { $bit ne "none" && $bit == $last + 1 } {
        set last $bit
        continue
      }
      lappend ranges [expr { $first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]" }]
      set first $bit
      set last $bit
    }
  }
  return [lsort -dictionary $ranges]
}

# Netlists
read_physical
read_timing
read_verilog $views/$design.v
link_design $design
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
check [expr { [llength $ports] > 0 }] "netlist $design.v: [llength $ports] ports"

set supply_ports [regexp -all -line {^\s*inout (VDD|VSS);} [read_text $views/$design.pg.v]]
check [expr { $supply_ports == 2 }] "netlist $design.pg.v: VDD and VSS ports"

# Constraints of each mode, which must match every object they name
foreach mode $modes {
  if { ![file exists $views/${design}_$mode.sdc] } {
    check 0 "constraints ${design}_$mode.sdc: missing"
    continue
  }
  utl::teeStringBegin
  read_sdc $views/${design}_$mode.sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  check [expr { [llength $warnings] == 0 }] "constraints ${design}_$mode.sdc: [llength $warnings] warnings"
  foreach warning [lrange $warnings 0 4] {
    puts "      $warning"
  }
}

# Abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
check [expr { $master ne "NULL" }] "abstract $design.lef: macro $design"
set dbu [expr { double([[[ord::get_db] getTech] getDbUnitsPerMicron]) }]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  dict set lef_pins [$mterm getName] [list [[$box getTechLayer] getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set width [expr { [$master getWidth] / $dbu }]
set height [expr { [$master getHeight] / $dbu }]
check [same_names [dict keys $lef_pins] $ports] \
  [format "abstract $design.lef: %.3f x %.3f um, %d signal pins as in the netlist" $width $height [dict size $lef_pins]]

# Pin order
# Every run is expanded into its pins, which must be listed once each, lie on
# the stated edge and layers, and follow the edge in order. A run's span must
# match its first and last pin in the abstract.
proc expand_run { label } {
  if { ![regexp {^(.*)\[(\d+):(\d+)\]$} $label -> bus first last] } {
    return [list $label]
  }
  set step [expr { $last >= $first ? 1 : -1 }]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set listed {}
set stated {}
set found {}
set order_errors {}
foreach line [split [read_text $views/$design.pins.txt] \n] {
  if { [regexp {^(west|east|north|south) (\d+)$} $line -> edge count] } {
    dict set stated $edge $count
    dict set found $edge 0
    set last -1.0
  } elseif { [regexp {^\s+(\S+)\s+(\d+)\s+((?:M\d+\s+)+)([\d.]+)\s+([\d.]+)$} $line -> label count layers start end] } {
    set names [expand_run $label]
    if { [llength $names] != $count } {
      lappend order_errors "$label counts $count"
    }
    dict incr found $edge [llength $names]
    set positions {}
    foreach name $names {
      lappend listed $name
      if { ![dict exists $lef_pins $name] } {
        lappend order_errors "$name not in the abstract"
        continue
      }
      lassign [dict get $lef_pins $name] layer x y
      set position [expr { $edge in {west east} ? $y : $x }]
      set on_edge [dict get [list west [expr { $x < 1.0 }] east [expr { $x > $width - 1.0 }] \
        north [expr { $y > $height - 1.0 }] south [expr { $y < 1.0 }]] $edge]
      if { $position < $last || !$on_edge || $layer ni $layers } {
        lappend order_errors "$edge $name"
      }
      set last $position
      lappend positions $position
    }
    if { [llength $positions] > 0 && (abs([lindex $positions 0] - $start) > 0.001 || abs([lindex $positions end] - $end) > 0.001) } {
      lappend order_errors "$label span"
    }
  } elseif { $line ne "" && ![string match "#*" $line] } {
    lappend order_errors "unread line: $line"
  }
}
dict for {edge count} $stated {
  check [expr { $count == [dict get $found $edge] }] "pin order: $edge edge states $count pins and lists [dict get $found $edge]"
}
check [expr { [llength $order_errors] == 0 }] \
  "pin order: [llength $order_errors] pins out of order, off their edge or unlike the abstract"
foreach error [lrange $order_errors 0 4] {
  puts "      $error"
}
check [same_names $listed [dict keys $lef_pins]] "pin order: [llength $listed] pins listed, each abstract pin once"

# Timing models
# Every corner must describe the same ports with the same arcs. Ports without
# an arc are unused inputs and constant outputs, or held by case analysis.
set shapes {}
set bare {}
foreach corner $corners {
  set lib $views/${design}_$corner.lib
  if { ![file exists $lib] } {
    check 0 "timing model ${design}_$corner.lib: missing"
    continue
  }
  read_liberty $lib
  set pin ""
  set related ""
  set arcs_of {}
  set counts {}
  foreach line [split [read_text $lib] \n] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      if { $pin ni {VDD VSS} } {
        dict set arcs_of $pin {}
      }
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
    } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      dict incr counts $type
      dict lappend arcs_of $pin "$related $type"
    } elseif { [regexp {^\s*nom_(voltage|temperature)\s*: ([\d.]+);} $line -> what value] } {
      set nominal($what) $value
    }
  }
  set bare [dict keys [dict filter $arcs_of value {}]]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  check [expr { [same_names [dict keys $arcs_of] $ports] && $total > 0 }] \
    "timing model ${design}_$corner.lib at $nominal(voltage) V, $nominal(temperature) C:\
    [dict size $arcs_of] ports, $total arcs ($counts), [llength $bare] ports without an arc"
  lappend shapes [lsort -stride 2 [dict map {pin arcs} $arcs_of { lsort $arcs }]]
}
check [expr { [llength [lsort -unique $shapes]] == 1 }] "timing models: the same arcs at every corner"
puts "ports without an arc: [join [bit_ranges $bare]]"

# Parasitics
foreach corner $corners {
  set spef $views/${design}_$corner.spef
  if { ![file exists $spef] } {
    check 0 "parasitics ${design}_$corner.spef: missing"
    continue
  }
  set file [open $spef]
  set count 0
  set name ""
  while { [gets $file line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      incr count
    }
    regexp {^\*DESIGN "(\S+)"} $line -> name
  }
  close $file
  check [expr { $name eq $design && $count > 0 }] "parasitics ${design}_$corner.spef: design $name, $count nets"
}

# Layout
set gds $views/$design.gds
check [expr { [file exists $gds] && [file size $gds] > 0 }] \
  "layout $design.gds: [expr { [file exists $gds] ? "[file size $gds] bytes" : "missing" }]"

if { $failures > 0 } {
  error "$failures hand-off checks failed"
}
puts "hand-off checks passed"
