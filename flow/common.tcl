# Libraries, database and common queries of the Tcl stages

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Flow settings, read from the ORFS configuration so both flows share them
set settings {}
set config [open [file dirname [info script]]/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^(?:export\s+)?(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

proc setting { name } {
  return [dict get $::settings $name]
}

proc vt_tag { vt } {
  return [string map {VT ""} $vt]
}

# Technology and cells
proc read_physical { } {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [setting ASAP7_USE_VT] {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro [setting MACRO_MASTERS] {
    read_lef $platform/lef/$macro.lef
  }
}

# Timing views of the slow corner, which is the only one the placement stages use
proc read_timing { } {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt [setting ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro [setting MACRO_MASTERS] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Inputs that the constraints hold by case analysis, with their values
proc held_inputs { } {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $value in {0 1} } {
      dict set held [get_full_name $port] $value
    }
  }
  return $held
}

proc load_stage { name } {
  global build
  read_timing
  read_db $build/$name.odb
}

# Parasitics estimate: the platform's layer values, and the extraction rules'
# sheet resistance for M8 and M9, which the platform leaves at zero.
proc set_parasitics { } {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# The clock trunk and the upper levels of the tree are routed on M6 and M7,
# and estimated there. The leaf nets take the signal layers.
proc clock_layers { } {
  return {M6 M7}
}

# Router capacity for the stages from global routing on
# M2 and M3 hold the cells' pin access, and detailed routing could not clear
# them in run route-01 while M5 to M7 stayed under 20% full. Their capacity
# is cut further so that long nets are assigned to the upper layers.
proc set_routing_capacity { } {
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
  set_global_routing_layer_adjustment M2 [setting GRT_ADJUST_M2]
  set_global_routing_layer_adjustment M3 [setting GRT_ADJUST_M3]
  set_global_routing_layer_adjustment M4-[setting MAX_ROUTING_LAYER] [setting GRT_ADJUST_UPPER]
}

# Sequential cells that take a scan twin: every DFFHQN but the first stage
# of each synchroniser (stage0_q in zha_sync, sync_q[0] in zha_reset_sync),
# which stays a plain flop so that no chain ends on it.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Instance paths of every zha_sync and zha_reset_sync, from the hierarchy
# that synthesis elaborated before flattening it
proc synchroniser_paths { hierarchy } {
  set cells {}
  set file [open $hierarchy]
  while { [gets $file line] >= 0 } {
    if { [regexp {^module \\(\S+)} $line -> module] } {
      dict set cells $module {}
    } elseif { [regexp {^\s+cell \\(\S+) \\(\S+)} $line -> type name] } {
      dict lappend cells $module [list $type $name]
    }
  }
  close $file
  set paths {}
  set pending [list [list zander_ha ""]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item module prefix
    foreach cell [dict get $cells $module] {
      lassign $cell type name
      if { [regexp {^zha_(reset_)?sync(\$|$)} $type] } {
        lappend paths $prefix$name
      } elseif { [dict exists $cells $type] } {
        lappend pending [list $type $prefix$name.]
      }
    }
  }
  return $paths
}

# Returns the synchroniser whose first stage the instance is, or nothing
proc synchroniser_first_stage { inst paths } {
  set name [string map {\\ ""} [$inst getName]]
  foreach path $paths {
    if { [string first $path. $name] == 0
         && [regexp {^(stage0_q|sync_q\[0\])(\[|\$|$)} [string range $name [string length $path.] end]] } {
      return $path
    }
  }
  return ""
}

proc scan_candidates { block paths } {
  set candidates {}
  foreach inst [$block getInsts] {
    if { [scan_twin [[$inst getMaster] getName]] ne "" && [synchroniser_first_stage $inst $paths] eq "" } {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc instance_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
