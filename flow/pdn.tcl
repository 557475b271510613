# Power grid

source [file dirname [info script]]/common.tcl

load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M8 and M9 straps of each rail repeat every 30 um, under the chiplet's
# bump array, so each rail's feed points land on them. They run over the
# macro rows too, which draw about 4 W/mm2.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 13.4 -pitch 30 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 13.4 -pitch 30 -offset 5.0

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
