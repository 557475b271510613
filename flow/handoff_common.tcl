# Source database and corner libraries for the hand-off sessions

source [file dirname [info script]]/common.tcl

set design zander_ha
set views $::env(VIEWS)
set work $::env(HANDOFF_WORK)
set source_db $::env(HANDOFF_DB)
file mkdir $views $work

proc require_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "$what $path is missing or empty"
  }
}

# Cell views of one corner. The macros have only a typical view, which every
# corner uses, and the SDC derates them.
proc read_corner_timing { corner } {
  global platform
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
}

proc read_source_db { } {
  global source_db
  require_file $source_db "source database"
  read_db $source_db
  puts "source database $source_db: clock tree [expr { [clock_tree_built] ? "built" : "not built" }],\
    [expr { [routed] ? "routed" : "not routed" }]"
}

# The tree builder names every buffer it adds clkbuf_*, so their presence
# tells a placed database from one with a tree.
proc clock_tree_built { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# Mode constraints, with the clocks propagated once the tree is built
proc read_mode_sdc { sdc } {
  require_file $sdc "mode constraints"
  set ::clock_tree_built [clock_tree_built]
  read_sdc $sdc
}

# Edge of a block pin and its centre along that edge, in um. West and east
# count from south to north, north and south from west to east.
proc pin_edge { bterm } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    error "pin [$bterm getName] has [llength $bpins] shapes, expected one"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] == [$die xMin] } {
    return [list west $y $layer]
  } elseif { [$box xMax] == [$die xMax] } {
    return [list east $y $layer]
  } elseif { [$box yMax] == [$die yMax] } {
    return [list north $x $layer]
  } elseif { [$box yMin] == [$die yMin] } {
    return [list south $x $layer]
  }
  error "pin [$bterm getName] at ($x, $y) lies on no edge of the die"
}

proc signal_bterms { } {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Worst paths from an input or to an output, as {max {figure slack far_end}
# min {...}}. An input's figure is its setup (max) or hold (min) requirement
# against the clock edge at the pin, uncertainty included, and an output's is
# its clock-to-output delay. A path under set_max_delay gives "bound", and a
# port without a path "-". One search serves both sides, because a search
# from an input costs as much as a full timing update of its fanout.
proc port_paths { port direction } {
  set result {max {- - -} min {- - -}}
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  foreach end [find_timing_paths $option [get_ports $port] -path_delay min_max] {
    set side [$end min_max]
    if { [$end is_path_delay] } {
      dict set result $side {bound - -}
      continue
    }
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set finish [get_property [lindex $points end] arrival]
    set slack [format %.3f [get_property $end slack]]
    if { $direction eq "output" } {
      dict set result $side [list [format %.3f $finish] $slack [get_full_name [get_property $end startpoint]]]
      continue
    }
    set window [expr { [sta::time_sta_ui [$end data_required_time]] - ($finish - $start) }]
    if { $side eq "max" } {
      set window [expr { [get_property [$end target_clk] period] - $window }]
    }
    dict set result $side [list [format %.3f $window] $slack [get_full_name [get_property $end endpoint]]]
  }
  return $result
}

# The block as a model inside a wrapper, under its boundary constraints. The
# wrapper is the current design, so current_design is left out of them.
# Returns the timer's warnings on the constraints.
proc read_model { libraries sdc } {
  global views work design
  read_physical
  read_lef $views/$design.lef
  foreach {side library} $libraries {
    require_file $library "timing model"
    read_liberty {*}$side $library
  }
  require_file $work/model_top.v "model wrapper"
  read_verilog $work/model_top.v
  link_design ${design}_top

  require_file $sdc "boundary constraints"
  set file [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $file] ""]
  close $file
  set wrapper_sdc $work/wrapper/[file rootname [file tail $sdc]].wrapper.sdc
  file mkdir [file dirname $wrapper_sdc]
  set file [open $wrapper_sdc w]
  puts $file $text
  close $file
  utl::teeStringBegin
  read_sdc $wrapper_sdc
  set log [utl::teeStringEnd]
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
}

# Port lines and clock insertion of a flat timing file
proc read_flat { path } {
  require_file $path "flat port timing"
  set ports {}
  set clocks {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || $line eq "" } {
      continue
    }
    if { [lindex $line 0] eq "clock" } {
      dict set clocks [lindex $line 1] [lrange $line 3 4]
    } else {
      dict set ports [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return [list $ports $clocks]
}
