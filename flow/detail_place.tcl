source flow/load.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/check_supply.tcl
check_supply

write_db $::env(OUTPUT)

# TIMING AT THE SLOW CORNER
# The flow mode times scan_en at the functional period, which no chip applies, so the functional
# mode is reported as well. Its SDC is read over the flow one only after the database is written.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/3_4_dpl_drv.rpt
set scene [get_scenes slow]
foreach mode {flow func} {
  if {$mode eq "func"} {
    set ::env(MRC_MODE) func
    read_sdc $::env(SDC)
  }
  set report $::env(REPORTS)/3_4_dpl_timing_$mode.rpt
  set handle [open $report w]
  puts $handle "placed parasitics estimate, corner slow, MRC_MODE $mode"
  puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  close $handle
  report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $report
}
