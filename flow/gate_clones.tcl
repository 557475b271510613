# Clock gate cloning
# A clock gate whose registers spread over the die needs a subtree of three
# or four levels under it, so its own clock arrives about 130 ps before its
# registers' and the enable loses that much of the cycle. Each gate is copied
# until every copy clocks one cluster of at most 30 registers, the size of a
# leaf cluster of the tree, and each copy stands at its cluster's centre.

proc split_cluster { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap entry $sinks { lindex $entry 1 }]
  set ys [lmap entry $sinks { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_cluster [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_cluster [lrange $sorted $half end] $limit]]
}

proc clone_clock_gates { block limit } {
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set clusters [split_cluster $sinks $limit]
    set index 0
    foreach cluster $clusters {
      set xs [lmap entry $cluster { lindex $entry 1 }]
      set ys [lmap entry $cluster { lindex $entry 2 }]
      set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
      set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      if { $index == 0 } {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone$index]
        [$copy findITerm GCLK] connect $net
        foreach entry $cluster {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates], copies added: $copies"
}
