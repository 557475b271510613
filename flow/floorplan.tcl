# Floorplan: outline, macro rows, pins and taps

source [file dirname [info script]]/common.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design zander_ha

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap { value grid } { return [expr { round($value / $grid) * $grid }] }

# Area after scan
set synchronisers [synchroniser_paths $build/1_synth_hierarchy.rtlil]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + [instance_area $inst] }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + [instance_area $inst] }]
  }
}
set scan_growth 0.0
foreach inst [scan_candidates $block $synchronisers] {
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set scan_growth [expr { $scan_growth + double([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight] / $dbu / $dbu }]
}
puts [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# Outline
# The core is held on a 2.16 um grid, the least common multiple of the row
# height (0.27), the site (0.054) and the M4 and M5 pitches (0.048). Macros
# then sit on the sites and their pins on the M4 tracks. The north row is
# flush with the top row, so its lower edge is 0.15 um off a row boundary
# (42 um is not a whole number of rows), which the macro halo absorbs.
set grid 2.16
set macro_height 42.0
set margin [setting CORE_MARGIN]
if { [llength [setting DIE_SIZE]] == 2 } {
  lassign [setting DIE_SIZE] die_x1 die_y1
  set core_width [expr { floor(($die_x1 - 2 * $margin) / $grid) * $grid }]
  set core_height [expr { floor(($die_y1 - 2 * $margin) / $grid) * $grid }]
} else {
  set core_area [expr { ($cell_area + $scan_growth + $macro_area) / ([setting CORE_UTILIZATION] / 100.0) }]
  # Core height in steps of two grid units and width from it, so that the die,
  # with its margins, is exactly 3:2.
  set core_height [snap [expr { sqrt($core_area / [setting CORE_ASPECT]) }] [expr { 2 * $grid }]]
  set core_width [expr { [setting CORE_ASPECT] * ($core_height + 2 * $margin) - 2 * $margin }]
  set die_x1 [expr { $core_width + 2 * $margin }]
  set die_y1 [expr { $core_height + 2 * $margin }]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" $die_x1 $die_y1 $core_width $core_height \
  [expr { 100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# Macro rows
# Each pair is a mirrored macro (pins east) and an upright one (pins west)
# around the channel between them. Both rows end at the east strip. The north row
# holds banks 0 and 1 with the order queue at its east end, the south row the
# tracker at its west end followed by banks 2 and 3.
#
# A channel takes 2 x 139 signal pins. M3, M5 and M7 give about 64 vertical
# tracks per um, so at half use 6.48 um carries some 200 nets to the mouth.
# The rest rise onto M5 and M7 over the macros, which block only M1 to M4.
proc macros_of { master pattern } {
  set found {}
  foreach inst $::macros {
    set name [string map {\\ ""} [$inst getName]]
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern $name -> major minor] } {
      lappend found [list $major [expr { $minor eq "" ? 0 : $minor }] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $item 2 }]
}

set rob [macros_of fakeram_256x64 {u_rob\.g_bank\[(\d+)\]\.g_part\[(\d+)\]\.u_sram\.u_macro$}]
set tracker [macros_of fakeram7_256x34 {u_rob\.g_tracker\[(\d+)\]()\.u_sram\.u_macro$}]
set order_queue [macros_of fakeram7_256x32 {u_pw_order\.g_queue\[(\d+)\]()\.u_sram\.u_macro$}]
if { [llength $rob] != 16 || [llength $tracker] != 2 || [llength $order_queue] != 2
     || [llength $macros] != 20 } {
  error "expected 16 reorder, 2 tracker and 2 order-queue macros, found [llength $rob], [llength $tracker], [llength $order_queue] of [llength $macros]"
}

set channel [setting PAIR_CHANNEL]
set row_east [snap [expr { $core_x1 - [setting EAST_STRIP] }] $grid]
set north_y [expr { $core_y1 - $macro_height }]
set south_y $core_y0
set channels {}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double($::dbu) }]
}

# Places a row of pairs ending at row_east. Walking west from there, every
# macro is snapped down to a 0.432 um step (the site and the M5 pitch), so a
# channel is at least PAIR_CHANNEL wide and pairs stand at most a step apart.
proc place_row { pairs y } {
  set step 0.432
  set x $::row_east
  foreach pair [lreverse $pairs] {
    lassign $pair west east
    set east_x [expr { floor(($x - [macro_width $east] - $::core_x0) / $step + 1e-6) * $step + $::core_x0 }]
    set channel_x [expr { $east_x - $::channel }]
    set west_x [expr { floor(($channel_x - [macro_width $west] - $::core_x0) / $step + 1e-6) * $step + $::core_x0 }]
    place_macro -macro_name [$east getName] -location "$east_x $y" -orientation R0
    place_macro -macro_name [$west getName] -location "$west_x $y" -orientation MY
    lappend ::channels [list [expr { $west_x + [macro_width $west] }] $y $east_x [expr { $y + $::macro_height }]]
    set x $west_x
  }
}

set north_pairs {}
set south_pairs {}
for { set index 0 } { $index < 16 } { incr index 2 } {
  if { $index < 8 } {
    lappend north_pairs [lrange $rob $index [expr { $index + 1 }]]
  } else {
    lappend south_pairs [lrange $rob $index [expr { $index + 1 }]]
  }
}
place_row [concat $north_pairs [list $order_queue]] $north_y
place_row [concat [list $tracker] $south_pairs] $south_y

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Pair channels
# The channels and their mouths are soft-blocked to keep global placement out
# of the pin fields. Legalisation and repair can still put hold buffers there.
# The mouth reaches 16 rows into the band, where the channel's nets fan out.
set mouth 4.32
foreach box $channels {
  lassign $box x0 y0 x1 y1
  if { $y0 > $core_y0 } {
    set y0 [expr { $y0 - $mouth }]
  } else {
    set y1 [expr { $y1 + $mouth }]
  }
  create_blockage -region "$x0 $y0 $x1 $y1" -soft
}

# Pins
# Each edge takes its ports in channel order (the order of the port list) and
# each bus in bit order, so every bus runs straight into its registers.
# Neighbouring pins alternate between the two layers of the edge.
set edge_of_port {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob -- $name {
    fab_* { set edge west }
    adp_* { set edge east }
    csr_* { set edge north }
    clk - rst_n - scan_* { set edge south }
    default { error "port $name has no edge" }
  }
  dict lappend edge_of_port $edge $bterm
}

# The port list of the netlist is the RTL's, so it fixes the channel order
set header ""
set netlist [open $build/1_synth.v]
while { [gets $netlist line] >= 0 } {
  if { $header ne "" || [string match "module zander_ha(*" $line] } {
    append header $line
    if { [string match "*);*" $line] } {
      break
    }
  }
}
close $netlist
regexp {\((.*)\);} $header -> ports
set port_order [split [string map {" " ""} $ports] ,]

proc channel_order { bterms } {
  set keys {}
  foreach bterm $bterms {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> bus bit
    if { $bit eq "" } {
      set bit 0
    }
    lappend keys [list [lsearch -exact $::port_order $bus] $bit $bterm]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] { lindex $key 2 }]
}

proc place_edge { bterms layers from to fixed vertical } {
  set bterms [channel_order $bterms]
  set pitch [expr { ($to - $from) / double([llength $bterms]) }]
  set index 0
  foreach bterm $bterms {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [expr { [[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu) }]
    set position [expr { $from + ($index + 0.5) * $pitch }]
    if { $vertical } {
      place_pin -pin_name [$bterm getName] -layer $layer -location "$fixed $position" -pin_size "0.192 $width" \
        -force_to_die_boundary
    } else {
      place_pin -pin_name [$bterm getName] -layer $layer -location "$position $fixed" -pin_size "$width 0.192" \
        -force_to_die_boundary
    }
    incr index
  }
  return $pitch
}

# East and west pins run north to south over the core's height. About 680
# ports a side give a 0.25 um pitch, so each layer sees a pin every 0.5 um
# (ten M4 or eight M6 tracks). The register port fills the north edge west of
# the north row, and clock, reset and scan sit at a 0.96 um pitch in the
# southwest corner, clock first.
set north_row_x [expr { [[[lindex $north_pairs 0 0] getBBox] xMin] / double($dbu) }]
set west_pitch [place_edge [dict get $edge_of_port west] [setting WEST_PIN_LAYERS] $core_y1 $core_y0 0 1]
set east_pitch [place_edge [dict get $edge_of_port east] [setting EAST_PIN_LAYERS] $core_y1 $core_y0 $die_x1 1]
set north_pitch [place_edge [dict get $edge_of_port north] [setting NORTH_PIN_LAYERS] $core_x0 [expr { $north_row_x - $grid }] $die_y1 0]
set south [dict get $edge_of_port south]
set south_pitch [place_edge $south [setting SOUTH_PIN_LAYERS] $core_x0 [expr { $core_x0 + 0.96 * [llength $south] }] 0 0]
puts [format "pin pitch: west %.3f, east %.3f, north %.3f, south %.3f um" \
  [expr { abs($west_pitch) }] [expr { abs($east_pitch) }] $north_pitch $south_pitch]

# Taps
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex [setting ASAP7_USE_VT] 0]]
tapcell -distance [setting TAP_DISTANCE] -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

write_db $build/2_floorplan.odb
