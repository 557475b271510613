# Bad inputs for flow/eco_check.tcl, written to build/flow/bad_eco/: the
# routed database with the wires of one net removed as the ECO's result, and
# a router report with one violation more than the routed database's.

source flow/common.tcl

set bad $build/bad_eco
file mkdir $bad/reports/5_route $bad/reports/5_eco

read_db $build/5_route.odb
set net [[ord::get_db_block] findNet _016509_]
odb::dbWire_destroy [$net getWire]
write_db $bad/5_eco.odb

file delete $bad/5_route.odb
file link -symbolic $bad/5_route.odb [file normalize $build/5_route.odb]
file copy -force $build/reports/5_route/drc.rpt $bad/reports/5_route/drc.rpt
file copy -force $build/reports/5_route/drc.rpt $bad/reports/5_eco/drc.rpt
set drc [open $bad/reports/5_eco/drc.rpt a]
puts $drc "violation type: Short"
puts $drc "\tsrcs: net:_016509_ net:_016531_"
puts $drc "\tbbox = ( 297.1850, 87.8750 ) - ( 297.2030, 87.8930 ) on Layer M2"
close $drc
