source flow/load.tcl
source flow/timing_report.tcl
source flow/rebuffer_chains.tcl
source flow/clock_fanout.tcl
source scripts/clock_report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREE
set cts_args [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {$::env(CTS_BUF_DISTANCE) ne ""} {
  lappend cts_args -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
if {$::env(CTS_SINK_BUFFER) ne ""} {
  lappend cts_args -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend cts_args -dont_use_dummy_load
}
clock_tree_synthesis {*}$cts_args
if {$::env(CLOCK_FANOUT) ne ""} {
  split_clock_fanout $::env(CLOCK_FANOUT) $::env(CTS_BUF_LIST)
}

# The SDC is read again once the tree exists, so the port budgets follow the propagated arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3

# Design rules are repaired again because stitching put one more load on every flop output.
repair_design

# SETUP REPAIR, FUNCTIONAL MODE
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Faster Vt are released only when the primary one leaves setup short.
set worst [sta::worst_slack_scene [get_scenes slow] max]
if {$worst < 0 && $::env(CTS_VT_RELEASE) ne ""} {
  puts "setup short by [format %.1f [expr {-$worst * 1e12}]] ps, releasing $::env(CTS_VT_RELEASE)"
  unset_dont_use $::env(CTS_VT_RELEASE)
  set_dont_use $::env(CTS_DONT_USE_CELLS)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# HOLD REPAIR, FLOW MODE
read_mode flow
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# SETUP AFTER HOLD
read_mode func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring

# Chains of rebuffer cells are removed, and setup is repaired again on the legal placement.
estimate_parasitics -placement
remove_rebuffer_chains
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering
detailed_placement
check_placement -verbose
source flow/check_supply.tcl
check_supply

write_db $::env(OUTPUT)

# REPORTS
estimate_parasitics -placement
set handle [open $::env(REPORTS)/4_cts_timing.rpt w]
puts $handle "clock tree built, placed parasitics estimate, slack in ns"
report_area $handle
report_corners $handle func
read_mode flow
report_corners $handle flow
close $handle

read_mode func
clock_report $::env(REPORTS)/4_cts_clock.txt $::env(CLOCK_GATE_CELL)
report_gate_enables $::env(REPORTS)/4_cts_gate_enables.txt $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_ENABLE)
report_clock_skew -setup -digits 3
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 >> $::env(REPORTS)/4_cts_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 >> $::env(REPORTS)/4_cts_timing.rpt
