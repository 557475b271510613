# Clock tree picture: cells and nets of clk over the floorplan

source [file dirname [info script]]/common.tcl

read_physical
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT).txt w]

proc box_line { kind box } {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    puts $out [box_line macro [$inst getBBox]]
  } elseif { [string match trunk_* [$inst getName]] } {
    puts $out [box_line trunk_cell [$inst getBBox]]
  } elseif { [string match ICG* $master] } {
    puts $out [box_line gate [$inst getBBox]]
  }
}

# Each clock net as lines from its driver to its loads. A net that drives
# registers only is a leaf net.
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" } {
    set bterm [lindex [$net getBTerms] 0]
    if { $bterm eq "" } {
      continue
    }
    set box [$bterm getBBox]
    set from [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  } else {
    set from [lrange [$driver getAvgXY] 1 2]
  }
  set kind leaf
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if { [string match BUF* [$master getName]] || [string match CKINV* [$master getName]] || [string match ICG* [$master getName]] } {
      set kind tree
    }
  }
  if { [string match clknet_trunk_* [$net getName]] || [$net getName] eq "clk" } {
    set kind trunk
  }
  foreach load $loads {
    puts $out "$kind [join $from { }] [join [lrange [$load getAvgXY] 1 2] { }]"
  }
}
close $out
exec $::env(PYTHON_EXE) [file dirname [info script]]/clock_picture.py $::env(PICTURE_OUT).txt $::env(PICTURE_OUT).png
