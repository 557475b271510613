# Scan chains reordered by clock leaf after the tree
# Each chain keeps its flops, its ports and its direction. Within the chain the
# flops of one leaf net are taken together, so most shift paths join two
# flops of the same leaf, with almost no skew between them, and only the step
# from one leaf to the next needs hold buffers.

# The next flop of a chain from a shift net, through at most ten repeaters.
# Repair also hangs functional buffers on a flop's output, so a repeater
# counts only if a scan input lies behind it.
proc next_flop { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return [list [$iterm getInst]]
    }
  }
  if { $depth == 0 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set found [next_flop [[$inst findITerm Y] getNet] [expr { $depth - 1 }]]
      if { [llength $found] > 0 } {
        return [concat $found [list $inst]]
      }
    }
  }
  return {}
}

# Flops of a chain in order, and the repeaters on its shift nets, which the
# new order leaves without a load
proc chain_flops { block chain } {
  set flops {}
  set repeaters {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  while { [llength [set found [next_flop $net 10]]] > 0 } {
    set flop [lindex $found 0]
    lappend flops $flop
    lappend repeaters {*}[lrange $found 1 end]
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $repeaters]
}

proc reorder_chains { block chains listing } {
  set joins 0
  set removed 0
  set file [open $listing w]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lassign [chain_flops $block $chain] flops repeaters
    if { [llength $flops] == 0 } {
      error "scan chain $chain has no flops"
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_buffer [[$block findInst scan_out_buffer_$chain] findITerm A]

    # Repeaters between the last flop and the output buffer
    set net [$out_buffer getNet]
    while { 1 } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
        break
      }
      lappend repeaters $driver
      set net [[$driver findITerm A] getNet]
    }
    if { $net ne [[[lindex $flops end] findITerm QN] getNet] } {
      error "scan chain $chain does not end at its output buffer"
    }

    # Leaves in the order in which the chain first meets them
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }

    set order [concat {*}[dict values $leaves]]
    set domain [expr { $chain < $chains - 1 ? "clk" : "csr_clk" }]
    puts $file "$chain $domain [llength $order] [lmap flop $order { $flop getName }]"
    set net $first_net
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $out_buffer disconnect
    $out_buffer connect $net
    incr joins [dict size $leaves]

    # Repeaters left without a load go, with their nets. Those that also
    # drive functional logic stay.
    set again 1
    while { $again } {
      set again 0
      set kept {}
      foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
          odb::dbInst_destroy $repeater
          odb::dbNet_destroy $output
          incr removed
          set again 1
        } else {
          lappend kept $repeater
        }
      }
      set repeaters $kept
    }
  }
  close $file
  puts "scan chains reordered by clock leaf: $joins leaf groups in $chains chains, $removed repeaters removed"
}
