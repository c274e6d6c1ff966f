read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PLACES BEFORE
# The first round records the closed layout's places, which every later step is held to.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
if {![file exists $::env(PLACES)]} {
  set handle [open $::env(PLACES) w]
  puts $handle $places
  close $handle
}

# The router's check of the closed layout, which every database of the ECO is held to. It runs here,
# in a session that does not extract, since extraction drops the router's patches in memory.
source flow/leakage_drc.tcl
set closed_check [file join $::env(ECO_DIR) closed_check.rpt]
if {![file exists $closed_check]} {
  puts "router check of the closed layout: [marker_count [write_markers $closed_check]] markers"
}

# SWAPS
# swapMaster keeps the origin, which is the right edge of a mirrored cell, so the lower-left corner
# is set again. A net loses its wires only where the new master would leave a wire off its pin
# (flow/leakage_keep_routing.tcl). The selection takes no such step, so this list is empty unless
# a swap list from elsewhere is given.
source flow/leakage_keep_routing.tcl
set handle [open $::env(SWAPS)]
set swaps [lmap line [split [string trim [read $handle]] \n] {expr {[llength $line] == 2 ? $line : [continue]}}]
close $handle
set dirty [dict create]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $name to $master_name: no such instance or master"
  }
  if {[set reason [routing_kept $inst $master]] ne ""} {
    puts "$name to $master_name: $reason"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] 1
      }
    }
  }
}
if {[dict size $dirty]} {
  global_route -start_incremental
}
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y orient
  if {![$inst swapMaster [$db findMaster $master_name]]} {
    error "swapMaster refused $name to $master_name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $swaps] swaps, [dict size $dirty] nets to reroute"

# INCREMENTAL ROUTE
set drc_report [file join $::env(ECO_DIR) $::env(TAG)_drc.rpt]
file delete $drc_report
if {[dict size $dirty]} {
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

# CHECKS
# The router must leave no violation, since sign-off draws only part of the die for DRC.
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations} {
    error "detailed route left $violations violations, see $drc_report"
  }
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
# A marker that the closed layout lacks sends back the resized cells within the reach of a patch of it.
# One with no resized cell near stops the stage.
set drc_suspects {}
set markers [new_markers]
foreach marker $markers {
  lassign [marker_rect $marker] x0 y0 x1 y1
  set near {}
  foreach swap $swaps {
    set inst [$block findInst [lindex $swap 0]]
    set box [$inst getBBox]
    if {[$box xMin] - $::patch_reach < $x1 && $x0 < [$box xMax] + $::patch_reach
        && [$box yMin] - $::patch_reach < $y1 && $y0 < [$box yMax] + $::patch_reach} {
      lappend near [$inst getName]
    }
  }
  if {![llength $near]} {
    error "the router's check finds a marker with no resized cell near it: $marker"
  }
  puts "marker $marker: sends back $near"
  lappend drc_suspects {*}$near
}
set handle [open [file join $::env(ECO_DIR) $::env(TAG).markers] w]
puts $handle [join $markers \n]
close $handle
set handle [open [file join $::env(ECO_DIR) $::env(TAG).drc_suspects] w]
puts $handle [join [lsort -unique $drc_suspects] \n]
close $handle
if {[llength [$block getInsts]] != [dict size $places]} {
  error "the instance count changed from [dict size $places] to [llength [$block getInsts]]"
}
source flow/leakage_places.tcl
set handle [open [file join $::env(ECO_DIR) $::env(TAG).nets] w]
puts $handle [join [lsort [dict keys $dirty]] \n]
close $handle
write_db $::env(OUTPUT)
