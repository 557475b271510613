# Scan chains of a database: netlist for the shift simulation, and the order it is checked against
# Usage: TARGET_DB=build/flow/6_final.odb TARGET_OUT=build/targets/scan CHAIN_ORDER=build/flow/scan_chains.txt
#        openroad -no_init -exit scripts/scan_chains.tcl
# CHAIN_ORDER is the stitching's listing, one chain a line: index, clock, length and flop names.

set database $::env(TARGET_DB)
set out $::env(TARGET_OUT)
file mkdir $out
puts "database: $database"
if { ![file exists $database] } {
  puts "FAIL  scan chains: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set order {}
if { [info exists ::env(CHAIN_ORDER)] } {
  puts "chain order: $::env(CHAIN_ORDER)"
  if { ![file exists $::env(CHAIN_ORDER)] } {
    puts "FAIL  scan chains: $::env(CHAIN_ORDER) is missing"
    exit 1
  }
  set file [open $::env(CHAIN_ORDER)]
  while { [gets $file line] >= 0 } {
    if { [catch { lassign $line index clock length } ] || ![string is integer -strict $length]
         || [llength $line] != $length + 3 } {
      puts "FAIL  scan chains: unreadable line in $::env(CHAIN_ORDER): [string range $line 0 80]"
      exit 1
    }
    dict set order $index [list $clock [lrange $line 3 end]]
  }
  close $file
}

write_verilog $out/netlist.v
puts "netlist: $out/netlist.v"

# Chain elements
# Buffers and inverters may sit on a chain net (hold repair, port buffers).
# Each SDFH inverts from SI to QN, as does every inverter.
proc is_repeater { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_scan_flop { master } {
  return [string match SDFH* [$master getName]]
}

# Scan inputs and scan_out ports that a net reaches through repeaters,
# each with the inversions on the way
proc chain_loads { net } {
  set loads {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads [list flop $iterm $parity]
      } elseif { [is_repeater $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend pending [list $next [expr { $parity ^ [is_inverter $master] }]]
        }
      }
    }
  }
  return $loads
}

# Port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [$driver getMaster]
    if { [is_repeater $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* [$master getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Trace every chain from its scan input
set failures 0
set chains {}
set reached 0
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set end ""
  set names {}
  while { $end eq "" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind load parity
    set inversions [expr { $inversions ^ $parity }]
    if { $kind eq "port" } {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    if { [info exists seen([$flop getName])] } {
      set end "a loop at [$flop getName]"
      break
    }
    set seen([$flop getName]) $index
    lappend names [$flop getName]
    incr length
    set inversions [expr { $inversions ^ 1 }]
    dict incr clocks [clock_source [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
  }
  incr reached $length
  set clock [lindex [dict keys $clocks] 0]
  set ok [expr { $end eq "scan_out\[$index\]" && [dict size $clocks] == 1 && $clock ne "" }]

  # Against the stitching's order, flop by flop
  if { [dict size $order] > 0 } {
    if { ![dict exists $order $index] } {
      set end "$end, a chain that the order does not list"
      set ok 0
    } else {
      lassign [dict get $order $index] listed_clock listed
      set position 0
      while { $position < [llength $names] && [lindex $names $position] eq [lindex $listed $position] } {
        incr position
      }
      if { $position != [llength $listed] || [llength $names] != [llength $listed] || $listed_clock ne $clock } {
        set end "$end, differs from the order ($listed_clock, [llength $listed] flops) at flop $position"
        set ok 0
      }
    }
  }
  if { !$ok } {
    incr failures
  }
  lappend chains [list $index $length $inversions $clock $end $ok]
  puts [format "%s  chain %2d: %5d flops, %s, clock %s, ends at %s" [expr { $ok ? "PASS" : "FAIL" }] \
    $index $length [expr { $inversions ? "inverting" : "non-inverting" }] [join [dict keys $clocks] +] $end]
}

# Every scan flop in exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    incr flops
  }
}
set ok [expr { [llength $chains] > 0 && $reached == $flops && ([dict size $order] == 0 || [dict size $order] == [llength $chains]) }]
puts [format "%s  chains: %d, %d of %d scan flops reached" [expr { $ok ? "PASS" : "FAIL" }] [llength $chains] $reached $flops]
if { !$ok } {
  incr failures
}

# Chain order for the testbench
# Every chain is listed, a broken one too, so that the simulation shows what
# a broken chain does at its output.
set file [open $out/chains.svh w]
puts $file "// Written by scripts/scan_chains.tcl from $database"
puts $file "localparam int NUM_CHAINS = [llength $chains];"
foreach {name field} {CHAIN_LENGTH 1 CHAIN_INVERTS 2} {
  puts $file "localparam int $name \[NUM_CHAINS\] = '{[join [lmap chain $chains { lindex $chain $field }] {, }]};"
}
puts $file "localparam bit CHAIN_ON_CSR_CLK \[NUM_CHAINS\] = '{[join [lmap chain $chains { expr { [lindex $chain 3] eq "csr_clk" } }] {, }]};"
close $file

if { $failures > 0 } {
  exit 1
}
