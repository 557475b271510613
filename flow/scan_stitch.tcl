# Scan chains stitched by location

source [file dirname [info script]]/common.tcl

load_stage 4_gpl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 16

# Clock domain of a flop, traced back through clock gates and buffers
proc clock_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKINV|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set flops [dict create clk {} csr_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { ![dict exists $flops $source] } {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend flops $source [list {*}[location $inst] $inst]
}

# Chain order
# The clk flops are cut into 16 strips of equal count from west to east. Each
# chain climbs the west half of its strip and comes back down the east half,
# so it starts and ends at the south edge, where the scan pins are.
proc serpentine { entries } {
  set entries [lsort -integer -index 0 $entries]
  set half [expr { [llength $entries] / 2 }]
  set up [lsort -integer -index 1 [lrange $entries 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 2 }]
}

set chains {}
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set count [llength $clk_flops]
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set first [expr { $chain * $count / $clk_chains }]
  set last [expr { ($chain + 1) * $count / $clk_chains - 1 }]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine [dict get $flops csr_clk]]

# Port buffers
# The scan ports come from synthesis unconnected (scan_in) or on a tie net
# (scan_out), so each gets its own net and a buffer at the pin.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer { bterm name } {
  set inst [odb::dbInst_create $::block $::buffer $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [[$::block getCoreArea] yMin] }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report $build/reports/4_stitch
file mkdir $report
set listing [open $build/scan_chains.txt w]
set summary [open $report/chains.txt w]
set index 0
foreach chain $chains {
  set domain [expr { $index < $clk_chains ? "clk" : "csr_clk" }]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set input [port_buffer $scan_in scan_in_buffer_$index]
  [$input findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_chain_${index}_in]
  [$input findITerm Y] connect $net

  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  $scan_out disconnect
  set output [port_buffer $scan_out scan_out_buffer_$index]
  [$output findITerm A] connect $net
  set net [odb::dbNet_create $block scan_chain_${index}_out]
  [$output findITerm Y] connect $net
  $scan_out connect $net

  puts $listing "$index $domain [llength $chain] [lmap flop $chain { $flop getName }]"
  puts $summary [format "chain %2d  %-7s  %5d flops" $index $domain [llength $chain]]
  incr index
}
close $listing
close $summary
global_connect

puts [exec cat $report/chains.txt]
write_db $build/4_stitch.odb
