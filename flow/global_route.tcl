source flow/load.tcl
source flow/timing_report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ROUTING RESOURCES
if {$::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
tee -file $::env(REPORTS)/5_1_grt_congestion.txt {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS)/5_1_grt_congestion.rpt
}

# SETUP REPAIR ON ROUTED WIRES
# The placement estimate misses the detours of the routed nets, so setup is repaired again on the
# global-route parasitics, and the nets that the repair changes are routed again incrementally.
if {$::env(GRT_SETUP_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set repair_args [list -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffer_removal]
  if {$::env(GRT_SKIP_BUFFERING)} {
    lappend repair_args -skip_buffering
  }
  repair_timing -setup {*}$repair_args

  # Without buffering, long nets near the capacitance limit are left to the design-rule repair.
  if {$::env(GRT_CAP_MARGIN) ne ""} {
    repair_design -cap_margin $::env(GRT_CAP_MARGIN) -slew_margin $::env(GRT_CAP_MARGIN)
  }
  read_mode flow
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  read_mode func
  detailed_placement
  global_route -end_incremental
}

# ANTENNAS
# ASAP7 has no antenna rules and no diode cell, so its repair is left out and only the check runs.
if {$::env(ANTENNA_DIODE) ne ""} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 3
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS)/5_1_grt_antenna.txt

write_db $::env(OUTPUT)

# REPORTS
estimate_parasitics -global_routing
set handle [open $::env(REPORTS)/5_1_grt_timing.rpt w]
puts $handle "global route parasitics estimate, slack in ns"
report_area $handle
report_corners $handle func
read_mode flow
report_corners $handle flow
close $handle
read_mode func
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 >> $::env(REPORTS)/5_1_grt_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 >> $::env(REPORTS)/5_1_grt_timing.rpt
