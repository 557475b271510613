# Slow and fast corners for the stages from the clock tree on
# The macros have only a typical view, which both corners take. The SDC
# derates them by 10%.

proc read_corners { } {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} tag {SS FF} {
    foreach vt [setting ASAP7_USE_VT] {
      foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro [setting MACRO_MASTERS] {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc load_corners { name } {
  global build
  read_corners
  read_db $build/$name.odb
}

proc read_constraints { } {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}
