# Early and late timing models of one mode and corner, on the flat timing

source [file dirname [info script]]/handoff_common.tcl

set model $::env(MODEL)
set raw $work/raw/$model.lib
lassign [read_flat $work/flat/$model.txt] flat clocks

# Figures of the raw model, without clock uncertainty as in the flat file
set warnings [read_model [list {} $raw] $views/${design}_$model.sdc]
if { [llength $warnings] > 0 } {
  error "boundary constraints: [join $warnings {; }]"
}
set_clock_uncertainty 0 [all_clocks]

# Offsets of each port's arcs
# Each arc moves by the difference between the flat and the raw figure. The
# rise and fall values move together, so the worse of the two lands on the
# flat figure. Reset inputs under set_max_delay keep their raw arcs, since the
# bound is in the constraints.
set offsets {}
set kept {}
dict for {port values} $flat {
  lassign $values edge direction late early
  set paths [port_paths $port $direction]
  set model_late [lindex [dict get $paths max] 0]
  set model_early [lindex [dict get $paths min] 0]
  foreach side {late early} flat_value [list $late $early] model_value [list $model_late $model_early] {
    if { $flat_value eq "bound" } {
      lappend kept $port
    } elseif { $flat_value eq "-" && $model_value eq "-" } {
      continue
    } elseif { $flat_value eq "-" || $model_value eq "-" || $model_value eq "bound" } {
      error "$port $side: flat $flat_value, raw model $model_value"
    } else {
      dict set offsets $port $side [expr { $flat_value - $model_value }]
    }
  }
}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if { ![dict exists $clocks $source] } {
    error "no flat insertion for clock [get_name $clock]"
  }
  dict set insertion $source [dict get $clocks $source]
}

# Liberty text
# Only delay and constraint tables move, never the transition tables.
set file [open $raw]
set lines [split [read $file] \n]
close $file

proc shifted { line offset } {
  regexp {values\("([^"]*)"\)} $line -> values
  set moved [join [lmap value [split $values ,] { format %.5f [expr { [string trim $value] + $offset }] }] ", "]
  return [string map [list $values $moved] $line]
}

proc clock_tree_offset { pin type rise fall } {
  lassign [dict get $::insertion $pin] late early
  if { $type eq "max_clock_tree_path" } {
    return [expr { $late - max($rise, $fall) }]
  }
  return [expr { $early - min($rise, $fall) }]
}

foreach side {late early} {
  set output {}
  set pin ""
  set type ""
  set table ""
  set moved 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if { [regexp {^library \((\S+)\)} $line -> name] } {
      set line "library (${name}_$side) \{"
    } elseif { [regexp {^(\s*comment\s*:)} $line -> key] } {
      set line "$key \"$side arcs of write_timing_model on [file tail $source_db], moved onto its flat timing by flow/handoff_model.tcl\";"
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table] } {
    } elseif { [regexp {^\s*values\(} $line] && $table in {cell_rise cell_fall rise_constraint fall_constraint} } {
      switch -- $type {
        setup_rising { set offset_side late }
        hold_rising { set offset_side early }
        rising_edge { set offset_side $side }
        max_clock_tree_path - min_clock_tree_path {
          set offset_side clock
        }
        default { error "$pin: no rule for $type arcs" }
      }
      if { $offset_side eq "clock" } {
        if { ![info exists clock_offset($pin,$type)] } {
          set values {}
          for {set next $index} {[llength $values] < 2} {incr next} {
            if { [regexp {values\("([-\d.]+)"\)} [lindex $lines $next] -> value] } {
              lappend values $value
            }
          }
          set clock_offset($pin,$type) [clock_tree_offset $pin $type {*}$values]
        }
        set line [shifted $line $clock_offset($pin,$type)]
        incr moved
      } elseif { [dict exists $offsets $pin $offset_side] } {
        set line [shifted $line [dict get $offsets $pin $offset_side]]
        incr moved
      } elseif { $pin ni $kept } {
        error "$pin: a $type arc that the flat timing does not have"
      }
    }
    lappend output $line
  }
  set path $views/${design}_${model}_$side.lib
  set file [open $path w]
  puts -nonewline $file [join $output \n]
  close $file
  puts "$path: $moved tables moved, [llength [lsort -unique $kept]] reset ports kept"
}

set largest 0.0
dict for {port sides} $offsets {
  dict for {side offset} $sides {
    if { abs($offset) > abs($largest) } {
      set largest $offset
      set largest_at "$port $side"
    }
  }
}
puts [format "largest offset %.3f ps at %s" $largest $largest_at]
