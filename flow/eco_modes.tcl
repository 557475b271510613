# Slack in both modes
# The flow constraints carry the functional clocks. Shift is judged with its
# case values (scan_en and scan_mode high) under them, which is stricter than
# its 100 MHz clock. The reset bound that shift breaks is the same in both.
proc report_modes { title } {
  puts $title
  foreach {mode scan_en scan_mode} {func 0 0 shift 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach {check corner} {max slow min fast} {
      set scene [sta::find_scene $corner]
      puts [format "  %-5s %-5s %-4s slack %8.1f ps  tns %9.2f ns  endpoints %d" $mode $check $corner \
        [expr { [sta::worst_slack_scene $scene $check] * 1e12 }] \
        [expr { [sta::total_negative_slack_scene_cmd $scene $check] * 1e9 }] \
        [sta::endpoint_violation_count $check]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
