# Scan flop replacement

source [file dirname [info script]]/common.tcl

load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set synchronisers [synchroniser_paths $build/1_synth_hierarchy.rtlil]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every synchroniser must show its first stage, or a renamed register would
# silently become a scan flop.
set first_stages {}
foreach inst [$block getInsts] {
  set path [synchroniser_first_stage $inst $synchronisers]
  if { $path ne "" } {
    dict incr first_stages $path
  }
}
foreach path $synchronisers {
  if { ![dict exists $first_stages $path] } {
    error "synchroniser $path has no recognised first stage"
  }
}

# Swap each DFFHQN for its SDFH twin, keeping its name and nets.
# SE joins scan_en. SI is looped back from the flop's own QN until the chains
# are stitched after placement, which gives the shift paths a realistic load.
set swapped 0
foreach inst [scan_candidates $block $synchronisers] {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Sequential cells left without scan
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] && [synchroniser_first_stage $inst $synchronisers] eq "" } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] > 0 } {
  error "sequential cells without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan flops: $swapped, synchroniser first stages kept: [tcl::mathop::+ {*}[dict values $first_stages]]"

write_db $build/3_scan.odb
