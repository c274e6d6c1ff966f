source flow/load.tcl
source flow/timing_report.tcl
source flow/parasitics.tcl
source flow/check_supply.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# EXTRACTED TIMING
read_parasitics $::env(SPEF)
set handle [open $::env(REPORTS)/5_3_eco_timing.rpt w]
puts $handle "extracted parasitics, before the ECO, slack in ns"
report_corners $handle func
set setup [sta::worst_slack_scene [get_scenes slow] max]
set ::env(MRC_MODE) flow
read_sdc $::env(SDC)
report_corners $handle flow
set hold [sta::worst_slack_scene [get_scenes fast] min]
set margin_setup [expr {$::env(SETUP_MARGIN) * [sta::time_ui_sta 1]}]
set margin_hold [expr {$::env(HOLD_MARGIN) * [sta::time_ui_sta 1]}]
puts [format "extracted setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
# Setup is repaired by sizing and Vt alone, because rebuffering from the routed guides fails on some
# nets (RSZ-0074). Only cells that repair adds or resizes move. Every net whose pins changed loses its wires, so that
# the router takes it from the new guides.
if {$setup < $margin_setup || $hold < $margin_hold} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {$hold < $margin_hold} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  }
  set ::env(MRC_MODE) func
  read_sdc $::env(SDC)
  if {$setup < $margin_setup} {
    if {$::env(CTS_VT_RELEASE) ne ""} {
      unset_dont_use $::env(CTS_VT_RELEASE)
      set_dont_use $::env(CTS_DONT_USE_CELLS)
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  set after_repair [net_pins]
  set moved 0
  dict for {name terms} $after_repair {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      foreach iterm [[$block findNet $name] getITerms] {
        [$iterm getInst] setPlacementStatus PLACED
      }
      incr moved
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set changed 0
  dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "ECO: $moved nets touched by repair, $changed nets rerouted"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  check_supply
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  write_db $::env(OUTPUT)
} else {
  puts $handle "no ECO needed"
  write_db $::env(OUTPUT)
}
close $handle
