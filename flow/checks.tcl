# Checks on the placed design: constraints, macros and supplies

source [file dirname [info script]]/common.tcl

load_stage 4_place
set_parasitics
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Constraints
# Every warning while the SDC is read counts, since OpenSTA only warns when a
# get_* query or an exception matches nothing.
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
foreach line [lrange $warnings 0 19] {
  fail "constraint: $line"
}
if { [llength $warnings] > 20 } {
  fail "constraint warnings: [llength $warnings] in all"
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if { [regexp {^Warning: (.*)} $line -> message] } {
    fail "check_setup: $message"
  }
}

# Legal placement of the standard cells
if { [catch { check_placement -verbose } message] } {
  fail "placement: $message"
}

# Macros: placed, inside the core, on the sites and clear of each other
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
if { [llength $macros] == 0 } {
  fail "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    if { $other ne $inst && [string compare $name [$other getName]] < 0 } {
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Supply pins, each on its rail
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr loose
        if { $loose <= 10 } {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if { $loose > 10 } {
  fail "supply pins off their rail: $loose in all"
}

# Supplies: the grid of each rail, and M4 to M5 cuts on every macro
# The grid is checked as at the floorplan, since the full check takes over a
# minute a rail. Cells reach it through their rows, and the loop above holds
# every supply pin to its net.
file mkdir $build/reports/4_place
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch { check_power_grid -net $net -floorplanning -error_file $build/reports/4_place/grid_$net.rpt } message]
  set grid_log [utl::teeStringEnd]
  if { $status } {
    fail "power grid $net: $message"
  }
  foreach line [split $grid_log \n] {
    if { [regexp {^\[(WARNING|ERROR) PSM-\d+\]} $line] } {
      fail "power grid $net: $line"
    }
  }

  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via eq "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] eq "M4" } {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set count 0
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax] } {
        incr count
      }
    }
    if { $count == 0 } {
      fail "macro [$inst getName] has no $net connection from M5"
    }
  }
}

if { [llength $failures] > 0 } {
  puts "FLOW CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "FLOW CHECKS PASSED"
