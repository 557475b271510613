# Power grid

source [file dirname [info script]]/common.tcl

load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# Standard-cell grid
# The M8 and M9 straps of each rail repeat every 30 um, under the chiplet's
# bump array, so each rail's feed points land on them. They run over the
# macro rows too, which draw about 4 W/mm2.
set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The last M6 pair of the pitch lies 3.3 um below the core's top edge, and
# the rows above it reached it only along the M5 straps, so they get a pair
# of their own.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr { $core_height - 0.9 }] \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 13.4 -pitch 30 -offset 5.0
# VDD's last M8 strap, and with it its last row of feed points, lies 28.7 um
# below the core's top edge (VSS's 13.7 um), under the north macro row. A VDD
# strap along the top edge carries the current of the M9 straps across that band.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 30 -offset [expr { $core_height - 1.7 }] -number_of_straps 1 \
  -nets {VDD}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 13.4 -pitch 30 -offset 5.0

# Pairs at row ends beside macros
# The core straps stop at every macro halo wherever their pitch puts them. A
# pair channel holds 4.4 um of rows and so a single pair, and a clock buffer
# at the far end of a channel row sat 3.5 um of rail from its only stack
# (run pdn-01). Every row end beside a macro without a core pair within
# 1.08 um gets a pair of its own on the first M5 track 0.1 um inside it.
# A pair is given by the left edge of its VSS strap.
set pair_width 0.312
set reach 1.08
set inset 0.1
set track_offset 0.012
set track_pitch 0.048

set west_ends {}
set east_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr { [$box xMin] / double($dbu) }]
  set east [expr { [$box xMax] / double($dbu) }]
  if { $west > $core_x0 + $reach } {
    lappend west_ends $west
  }
  if { $east < $core_x1 - $reach } {
    lappend east_ends $east
  }
}

set core_pairs {}
for { set left [expr { $core_x0 + $strap_offset - 0.06 }] } { $left < $core_x1 } { set left [expr { $left + $strap_pitch }] } {
  lappend core_pairs $left
}

# Where the rows of both macro rows end close together, the end lying
# further into its row is taken first, so that its pair serves the other.
set end_pairs {}
set ends [concat [lmap end [lsort -real -decreasing -unique $west_ends] { list $end west }] \
  [lmap end [lsort -real -unique $east_ends] { list $end east }]]
foreach item $ends {
  lassign $item end side
  set served 0
  foreach left [concat $core_pairs $end_pairs] {
    if { $side eq "west" && $left >= $end && $left + $pair_width - $end <= $reach } {
      set served 1
    }
    if { $side eq "east" && $left + $pair_width <= $end && $end - $left <= $reach } {
      set served 1
    }
  }
  if { $served } {
    continue
  }
  if { $side eq "west" } {
    set track [expr { ceil(($end + $inset + 0.06 - $track_offset) / $track_pitch) }]
  } else {
    set track [expr { floor(($end - $inset - $pair_width + 0.06 - $track_offset) / $track_pitch) }]
  }
  lappend end_pairs [expr { $track_offset + $track * $track_pitch - 0.06 }]
}

set end_pairs [lsort -real $end_pairs]
foreach left [lrange $end_pairs 0 end-1] right [lrange $end_pairs 1 end] {
  if { $right - $left < 2 * $pair_width } {
    error [format "row-end pairs at %.3f and %.3f um are too close" $left $right]
  }
}
puts "row-end pairs: [llength $end_pairs], VSS strap edges at [join [lmap left $end_pairs { format %.3f $left }] {, }] um"
foreach left $end_pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr { $left + 0.06 - $core_x0 }] -number_of_straps 1
}

# Grid vias
# The M1 and M2 rails are joined by one V1 cut every 0.18 um. The default
# array puts a cut on every 0.036 um track, 4.7 million cuts that the
# detailed router holds as shapes.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.18
# The M2 to M5 stacks take a single cut on each level, centred on an M3
# track. The default stack put a 0.09 um M3 pad across three M3 tracks at
# each of the 31,700 rail crossings, where the router left most of its M3
# spacing markers (run route-06). The M4 landing stays on the rail, because
# with -ongrid M4 pdngen joins the cuts with an M3 patch wider than V2,
# which the kit's deck flags (V2.M3.AUX.2).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -ongrid {M3}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the V6 and V8 spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# M5 straps cross each macro's M4 supply stripes and reach the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [setting MACRO_MASTERS] -halo {1.08 1.08 1.08 1.08} \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb
