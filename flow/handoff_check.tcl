# Agreement between the hand-off views and the final database

source [file dirname [info script]]/handoff_common.tcl

set corners {ss tt ff}
set modes {func shift}
set edges {west east north south}
set failures 0

proc check { ok message {details {}} } {
  puts "[expr { $ok ? "pass" : "FAIL" }]  $message"
  if { !$ok } {
    incr ::failures
    foreach detail [lrange $details 0 4] {
      puts "      $detail"
    }
  }
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc present { path } {
  if { [file isfile $path] && [file size $path] > 0 } {
    return 1
  }
  check 0 "[file tail $path]: missing or empty"
  return 0
}

proc microns { value } {
  return [expr { $value / $::dbu }]
}

proc same_box { a b } {
  foreach x $a y $b {
    if { abs($x - $y) > 0.0005 } {
      return 0
    }
  }
  return 1
}

read_timing
read_source_db
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set ports [lsort [lmap bterm [signal_bterms] { $bterm getName }]]

# Cells in the database
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type] } {
      lappend physical_only [$master getName]
    }
  }
}
set cells {}
set logical 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  dict incr cells $master_name
  if { $master_name ni $physical_only } {
    incr logical
  }
}
set total [tcl::mathop::+ {*}[dict values $cells]]

# Netlists
proc netlist { path } {
  set ports {}
  set supplies {}
  set instances 0
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> io high low name] } {
      if { $name in {VDD VSS} } {
        lappend supplies "$io $name"
      } elseif { $high eq "" } {
        lappend ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif { [regexp {^ \S+ \S+\s+\(} $line] } {
      incr instances
    }
  }
  close $file
  return [list [lsort $ports] [lsort $supplies] $instances]
}

if { [present $views/$design.v] } {
  lassign [netlist $views/$design.v] netlist_ports supplies instances
  check [expr { $netlist_ports eq $ports && [llength $supplies] == 0 && $instances == $logical }] \
    "netlist $design.v: [llength $netlist_ports] ports and $instances cells, against [llength $ports] and $logical logical cells in the database"
}
if { [present $views/$design.pg.v] } {
  lassign [netlist $views/$design.pg.v] netlist_ports supplies instances
  check [expr { $netlist_ports eq $ports && $supplies eq {{inout VDD} {inout VSS}} && $instances == $total }] \
    "netlist $design.pg.v: [llength $netlist_ports] ports, supplies [join $supplies {, }], $instances cells, against $total in the database"
}

# Abstract
set master NULL
if { [present $views/$design.lef] } {
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
}
check [expr { $master ne "NULL" }] "abstract $design.lef: macro $design"
if { $master ne "NULL" } {
  set site [[lindex [$block getRows] 0] getSite]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set lef_site [expr { [$master getSite] eq "NULL" ? "none" : [[$master getSite] getName] }]
  check [expr { $width == [microns [$die dx]] && $height == [microns [$die dy]] && $lef_site eq [$site getName]
                && [$master getWidth] % [$site getWidth] == 0 && [$master getHeight] % [$site getHeight] == 0 }] \
    [format "abstract: %.3f x %.3f um on site %s, die %.3f x %.3f um" $width $height $lef_site [microns [$die dx]] [microns [$die dy]]]

  # Pins as placed
  set lef_pins {}
  set supply_shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if { [$mterm getSigType] in {POWER GROUND} } {
          dict lappend supply_shapes [$mterm getName] $shape
        } else {
          dict lappend lef_pins [$mterm getName] $shape
        }
      }
    }
  }
  set wrong {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if { ![dict exists $lef_pins $name] } {
      lappend wrong "$name missing"
    } elseif { [llength [dict get $lef_pins $name]] != 1 || [lindex [dict get $lef_pins $name] 0 0] ne [lindex $placed 0]
               || ![same_box [lrange [lindex [dict get $lef_pins $name] 0] 1 end] [lrange $placed 1 end]] } {
      lappend wrong "$name: [dict get $lef_pins $name] against $placed"
    }
  }
  set extra [lmap name [dict keys $lef_pins] { expr { $name in $ports ? [continue] : $name } }]
  check [expr { [llength $wrong] == 0 && [llength $extra] == 0 }] \
    "abstract: [dict size $lef_pins] signal pins on the layer and box where they are placed" [concat $wrong $extra]

  # Supply pins, the straps that the feed points land on
  set wrong {}
  foreach rail {VDD VSS} {
    set placed {}
    foreach bpin [[$block findBTerm $rail] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    set shapes [expr { [dict exists $supply_shapes $rail] ? [dict get $supply_shapes $rail] : {} }]
    if { [lsort $shapes] ne [lsort $placed] } {
      lappend wrong "$rail: [llength $shapes] shapes in the abstract, [llength $placed] straps in the database"
    }
    set points [regexp -all -inline "\\\[\"M9\", (\[\\d.\]+), (\[\\d.\]+)\\\]" \
      [lindex [regexp -inline "sources.$rail = \\\[(.*?)\\n\\\]" [read_text signoff/zander_ha.power.toml]] 1]]
    set landed 0
    foreach {match x y} $points {
      set on {}
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          lappend on $layer
        }
      }
      if { "M8" in $on && "M9" in $on } {
        incr landed
      } else {
        lappend wrong "$rail feed point ($x, $y) lands on [expr { [llength $on] ? $on : "no strap" }]"
      }
    }
    set feeds($rail) "$landed of [expr { [llength $points] / 3 }]"
    if { [llength $points] == 0 } {
      lappend wrong "$rail: no feed points in signoff/zander_ha.power.toml"
    }
  }
  check [expr { [llength $wrong] == 0 }] \
    "abstract: VDD and VSS pins are the M8 and M9 straps, feed points on both layers (VDD $feeds(VDD), VSS $feeds(VSS))" $wrong

  # Obstructions, against the extent of the layout's own shapes on each layer
  set shapes_lef $work/check_shapes.lef
  write_abstract_lef $shapes_lef
  set layer ""
  set extents {}
  set in_obstructions 0
  set supply_keys [lmap shape [concat {*}[dict values $supply_shapes]] { format "%s %g %g %g %g" {*}$shape }]
  foreach line [split [read_text $shapes_lef] \n] {
    if { [string trim $line] eq "OBS" } {
      set in_obstructions 1
    } elseif { $in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
      continue
    } elseif { $in_obstructions && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      if { [$tech_layer getType] ne "ROUTING" || [format "%s %g %g %g %g" $layer $x0 $y0 $x1 $y1] in $supply_keys } {
        continue
      }
      if { [dict exists $extents $layer] } {
        lassign [dict get $extents $layer] a b c d
        dict set extents $layer [list [expr { min($a, $x0) }] [expr { min($b, $y0) }] [expr { max($c, $x1) }] [expr { max($d, $y1) }]]
      } else {
        dict set extents $layer [list $x0 $y0 $x1 $y1]
      }
    }
  }
  file delete $shapes_lef
  set blocked {}
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set wrong {}
  foreach layer [lsort -unique [concat [dict keys $extents] [dict keys $blocked]]] {
    set used [expr { [dict exists $extents $layer] ? [dict get $extents $layer] : "nothing" }]
    set obstruction [expr { [dict exists $blocked $layer] ? [dict get $blocked $layer] : "nothing" }]
    if { [llength $obstruction] != 1 || $used eq "nothing" || ![same_box [lindex $obstruction 0] $used] } {
      lappend wrong "$layer: obstruction $obstruction, layout shapes within $used"
    }
  }
  check [expr { [llength $wrong] == 0 && [dict size $blocked] > 0 }] \
    "abstract: obstructions on [lsort [dict keys $blocked]], each the extent of the layout's shapes other than supply straps" $wrong
}

# Pin order
set listed {}
set wrong {}
foreach edge $edges {
  set path $views/${design}_$edge.pins
  if { ![present $path] } {
    continue
  }
  set last -1.0
  set count 0
  foreach line [split [read_text $path] \n] {
    if { $line eq "" || [string match "#*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(M\d+)\s+([\d.]+)$} $line -> name layer position] } {
      lappend wrong "$edge: unread line $line"
      continue
    }
    incr count
    lappend listed $name
    if { $master eq "NULL" || ![dict exists $lef_pins $name] } {
      lappend wrong "$edge: $name not in the abstract"
      continue
    }
    lassign [lindex [dict get $lef_pins $name] 0] lef_layer x0 y0 x1 y1
    set on_edge [dict get [list west [expr { $x0 == 0 }] east [expr { abs($x1 - $width) < 0.0005 }] \
      south [expr { $y0 == 0 }] north [expr { abs($y1 - $height) < 0.0005 }]] $edge]
    set centre [expr { $edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0 }]
    if { !$on_edge || $layer ne $lef_layer || abs($centre - $position) > 0.0005 || $position < $last } {
      lappend wrong "$edge: $name $layer $position, abstract $lef_layer ($x0 $y0 $x1 $y1)"
    }
    set last $position
  }
  set listed_on($edge) $count
}
check [expr { [lsort $listed] eq $ports && [llength $wrong] == 0 }] \
  "pin order: [join [lmap edge $edges { expr { [info exists listed_on($edge)] ? "$edge $listed_on($edge)" : "$edge none" } }] {, }],\
  each pin once, in order along its edge, on its layer and centre in the abstract" $wrong

# Boundary constraints
foreach mode $modes {
  foreach corner $corners {
    set path $views/${design}_${mode}_$corner.sdc
    if { ![present $path] } {
      continue
    }
    utl::teeStringBegin
    read_sdc $path
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    set inside [regexp -all {get_(pins|cells|nets)|reference_pin} [read_text $path]]
    check [expr { [llength $warnings] == 0 && $inside == 0 }] \
      "constraints ${design}_${mode}_$corner.sdc: [llength $warnings] warnings, $inside objects inside the block" $warnings
  }
}

# Timing models
# The early and late model of every corner must have the same ports and arcs.
set nominal_values {ss {0.63 100.0} tt {0.70 25.0} ff {0.77 0.0}}
foreach mode $modes {
  set shapes {}
  foreach corner $corners {
    set model ${mode}_$corner
    foreach side {late early} {
      set lib $views/${design}_${model}_$side.lib
      if { ![present $lib] } {
        continue
      }
      set pin ""
      set arcs_of {}
      set counts {}
      set nominal {}
      set related ""
      foreach line [split [read_text $lib] \n] {
        if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
          if { $pin ni {VDD VSS} } {
            dict set arcs_of $pin {}
          }
        } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> related] } {
        } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
          dict incr counts $type
          dict lappend arcs_of $pin "$related $type"
        } elseif { [regexp {^\s*nom_(voltage|temperature)\s*: ([\d.]+);} $line -> what value] } {
          dict set nominal $what $value
        }
      }
      set bare [dict keys [dict filter $arcs_of value {}]]
      set arcs [tcl::mathop::+ 0 {*}[dict values $counts]]
      set at [list [dict get $nominal voltage] [dict get $nominal temperature]]
      check [expr { [lsort [dict keys $arcs_of]] eq [lsort [concat $ports]] && $arcs > 0 && $at == [dict get $nominal_values $corner] }] \
        "timing model ${design}_${model}_$side.lib at [lindex $at 0] V, [lindex $at 1] C: [dict size $arcs_of] ports,\
        $arcs arcs ($counts), [llength $bare] ports without an arc"
      lappend shapes [lsort -stride 2 [dict map {pin arcs} $arcs_of { lsort $arcs }]]
    }

    set report $work/model_check/$model.txt
    if { [present $report] } {
      set text [read_text $report]
      set worst ""
      regexp -line {^worst difference (.*)$} $text -> worst
      check [regexp -line {^pass$} $text] "timing models of $model against the flat timing: worst difference $worst"
    }
  }
  check [expr { [llength $shapes] == 2 * [llength $corners] && [llength [lsort -unique $shapes]] == 1 }] \
    "timing models of $mode: the same arcs early and late at every corner"
}

# Parasitics
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}
set reference $views/${design}_[lindex $corners 0].spef
foreach corner $corners {
  set spef $views/${design}_$corner.spef
  if { ![present $spef] } {
    continue
  }
  set name [lindex [regexp -inline -line {^\*DESIGN "(\S+)"} [exec head -c 4096 $spef]] 1]
  # grep -c exits 1 when it counts nothing
  catch { exec grep -c {^\*D_NET} $spef } nets
  set nets [lindex [split $nets \n] 0]
  set same [expr { ![catch { exec cmp -s $reference $spef }] }]
  check [expr { $name eq $design && $nets == $routed_nets && $same }] \
    "parasitics ${design}_$corner.spef: design $name, $nets nets of $routed_nets routed,\
    [expr { $same ? "the same as" : "different from" }] [file tail $reference]"
}

# Layout
set summary $work/gds.txt
if { [present $views/$design.gds] && [present $summary] } {
  set top ""
  set bbox {}
  set unmapped {}
  set gds_cells {}
  set empty {}
  foreach line [split [read_text $summary] \n] {
    if { [regexp {^top (\S+)$} $line -> top] } {
    } elseif { [regexp {^bbox (.*)$} $line -> bbox] } {
    } elseif { [regexp {^layer (\S+) unmapped$} $line -> layer] } {
      lappend unmapped $layer
    } elseif { [regexp {^cell (\S+) (\d+)( empty)?$} $line -> name count flag] } {
      dict set gds_cells $name $count
      if { $flag ne "" } {
        lappend empty $name
      }
    }
  }
  check [expr { $top eq $design && [llength $bbox] == 4 && [same_box $bbox $die_box] && [llength $unmapped] == 0 }] \
    "layout $design.gds: top cell $top, extent $bbox against the die $die_box, [llength $unmapped] layers outside the layer map" $unmapped
  set wrong {}
  dict for {name count} $cells {
    set streamed [expr { [dict exists $gds_cells $name] ? [dict get $gds_cells $name] : 0 }]
    if { $streamed != $count } {
      lappend wrong "$name: $streamed instances in the GDS, $count in the database"
    }
  }
  foreach name [dict keys $gds_cells] {
    if { ![dict exists $cells $name] } {
      lappend wrong "$name: in the GDS only"
    }
  }
  set fill 0
  dict for {name count} $cells {
    if { [string match FILLER* $name] || [string match DECAP* $name] } {
      incr fill $count
    }
  }
  check [expr { [llength $wrong] == 0 && $fill > 0 }] \
    "layout $design.gds: [tcl::mathop::+ 0 {*}[dict values $gds_cells]] cell instances in [dict size $gds_cells] masters\
    as in the database, $fill of them fill and decaps" $wrong
  set macros [lsort [setting MACRO_MASTERS]]
  check [expr { [lsort $empty] eq [lsort [lmap name $macros { expr { [dict exists $cells $name] ? $name : [continue] } }]] }] \
    "layout $design.gds: cells without layout are the SRAM macros only ([join [lsort $empty] {, }])"
}

if { $failures > 0 } {
  error "$failures hand-off checks failed"
}
puts "hand-off checks passed"
