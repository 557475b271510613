# Timing model, boundary constraints and flat port timing of one mode and corner

source [file dirname [info script]]/handoff_common.tcl

set mode $::env(MODE)
set name $::env(CORNER)
set corner [string toupper $name]
set model ${mode}_$name
file mkdir $work/flat

read_corner_timing $corner
read_source_db
read_spef $work/$design.spef
read_mode_sdc $::env(MODEL_SDC)/$mode.sdc

# Boundary constraints
# The block's port delays count from the clock arrival at a register near the
# mean (-reference_pin), which a parent that reads the block as a model can't
# name. Each delay is rewritten against the clock edge at the block's own clock
# pin by adding that register's arrival at this corner, early for -min and late
# for -max, as the timer takes it. Derates stay with the block, whose model
# already carries them.
set block_sdc $work/flat/${model}_block.sdc
write_sdc -no_timestamp $block_sdc

# Arrivals are read from the timer's paths, so the timing must be up to date.
proc reference_arrival { pin_name side } {
  global arrivals
  if { ![info exists arrivals($pin_name,$side)] } {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" } {
      error "reference pin $pin_name has no clock arrival"
    }
    set arrivals($pin_name,$side) [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals($pin_name,$side)
}

set statements {}
set text ""
set file [open $block_sdc]
while { [gets $file line] >= 0 } {
  if { [string index $line end] eq "\\" } {
    append text [string range $line 0 end-1]
    continue
  }
  append text $line
  lappend statements [string trim $text]
  set text ""
}
close $file

set lines {}
set rewritten 0
foreach statement $statements {
  if { $statement eq "" || [string match "#*" $statement] || [string match "set_timing_derate *" $statement] } {
    continue
  }
  if { [regexp {^(set_(input|output)_delay) ([-\d.]+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$} \
          $statement -> command direction delay flags pin_name ports] } {
    set side [expr { [string match "*-min*" $flags] ? "min" : "max" }]
    set arrival [reference_arrival $pin_name $side]
    set delay [expr { $direction eq "input" ? $delay + $arrival : $delay - $arrival }]
    set statement [format "%s %.3f %s %s" $command $delay $flags $ports]
    incr rewritten
  }
  if { [regexp {get_(pins|cells|nets)} $statement] } {
    error "boundary constraints would name an object inside the block: $statement"
  }
  lappend lines $statement
}
if { $rewritten == 0 } {
  error "the $mode constraints have no port delay against a clock arrival"
}

set sdc $views/${design}_$model.sdc
set file [open $sdc w]
puts $file "# Boundary constraints of $design in mode $mode at $corner, written by flow/handoff_timing.tcl from [file tail $source_db]"
puts $file "# Port delays count from the clock edge at the block's clock pins and include the block's clock arrival at $corner:"
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] pin_name side
  puts $file [format "#   %s %s %.3f ps" $side $pin_name $arrivals($key)]
}
puts $file [join $lines \n]
close $file
puts "boundary constraints: $rewritten port delays rewritten against the clock pin"

# Flat port timing
# Slacks under the mode's own budgets, for a sample of every edge: each
# scalar port and the first, middle and last bit of each bus.
set held [held_inputs]
set buses {}
set edge_of {}
foreach bterm [signal_bterms] {
  set port_name [$bterm getName]
  set pin [sta::get_port_pin [get_ports $port_name]]
  if { [sta::is_clock_src $pin] || [dict exists $held $port_name] } {
    continue
  }
  lassign [pin_edge $bterm] edge
  dict set edge_of $port_name $edge
  if { [regexp {^(.*)\[(\d+)\]$} $port_name -> bus bit] } {
    dict lappend buses $bus $bit
  } else {
    dict lappend buses $port_name -1
  }
}
set sample {}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  foreach index [lsort -unique -integer [list 0 [expr { [llength $bits] / 2 }] [expr { [llength $bits] - 1 }]]] {
    set bit [lindex $bits $index]
    lappend sample [expr { $bit < 0 ? $bus : "$bus\[$bit\]" }]
  }
}

set file [open $work/flat/$model.sample.txt w]
puts $file "# Slacks at a sample of the ports of $design in mode $mode at $corner from [file tail $source_db], in ps"
puts $file "# port edge direction setup_slack hold_slack"
foreach port $sample {
  set direction [string tolower [get_property [get_ports $port] direction]]
  set paths [port_paths $port $direction]
  puts $file [list $port [dict get $edge_of $port] $direction [lindex [dict get $paths max] 1] [lindex [dict get $paths min] 1]]
}
close $file
puts "flat slacks: [llength $sample] ports"

# Requirements and clock-to-output delays of every port, and the clock
# insertion, without the clock uncertainty, which the parent adds for its
# own clocks
set_clock_uncertainty 0 [all_clocks]
set file [open $work/flat/$model.txt w]
puts $file "# Flat port timing of $design in mode $mode at $corner from [file tail $source_db], in ps, without clock uncertainty"
puts $file "# port edge direction late early far_end"
dict for {port edge} $edge_of {
  set direction [string tolower [get_property [get_ports $port] direction]]
  set paths [port_paths $port $direction]
  lassign [dict get $paths max] late late_slack late_end
  lassign [dict get $paths min] early early_slack early_end
  puts $file [list $port $edge $direction $late $early [expr { $late_end ne "-" ? $late_end : $early_end }]]
}
foreach clock [all_clocks] {
  set early ""
  set late ""
  foreach pin [all_registers -edge_triggered -clock [get_name $clock] -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set min_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set max_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $min_path eq "NULL" || $max_path eq "NULL" } {
      continue
    }
    set arrival [sta::time_sta_ui [$min_path arrival]]
    set early [expr { $early eq "" ? $arrival : min($early, $arrival) }]
    set arrival [sta::time_sta_ui [$max_path arrival]]
    set late [expr { $late eq "" ? $arrival : max($late, $arrival) }]
  }
  if { $late eq "" } {
    error "clock [get_name $clock] reaches no register"
  }
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  puts $file [list clock $source insertion [format %.3f $late] [format %.3f $early]]
}
close $file
puts "flat port timing: [dict size $edge_of] ports"

# Timing model
# write_timing_model sets the derates aside, so its arcs carry no on-chip
# variation. flow/handoff_model.tcl moves each arc onto the flat figures.
file mkdir $work/raw
write_timing_model -library_name ${design}_$model -cell_name $design $work/raw/$model.lib
require_file $work/raw/$model.lib "timing model"
