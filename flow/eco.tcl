source flow/load.tcl
source flow/timing_report.tcl
source flow/parasitics.tcl
source flow/check_supply.tcl
source flow/clock_fanout.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# EXTRACTED TIMING
read_parasitics $::env(SPEF)
# IHP's rules are nominal, and sign-off's slow corner takes their capacitance times 1.12. The slow scene
# is timed on the extraction scaled the same way, so that setup is repaired against sign-off's view.
if {$::env(ECO_SLOW_CAP_SCALE) ne ""} {
  read_spef -corner slow $::env(SLOW_SPEF)
}
set handle [open $::env(REPORTS)/5_3_eco_timing.rpt w]
if {$::env(ECO_SLOW_CAP_SCALE) ne ""} {
  puts $handle "extracted parasitics, slow scene with the capacitance times $::env(ECO_SLOW_CAP_SCALE), before the ECO, slack in ns"
} else {
  puts $handle "extracted parasitics, before the ECO, slack in ns"
}
report_corners $handle func
set setup [sta::worst_slack_scene [get_scenes slow] max]
read_mode flow
report_corners $handle flow
set hold [expr {min([sta::worst_slack_scene [get_scenes fast] min], [sta::worst_slack_scene [get_scenes slow] min])}]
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
# Design rules and hold are repaired in the flow mode, where scan_en is free, and setup in the func mode
# by sizing and Vt alone, because rebuffering from the routed guides fails on some IHP nets (RSZ-0074),
# which also keeps the design-rule repair to ASAP7. The setup margin covers the gap between the flow's
# nominal extraction and sign-off's corner RC. Only cells that repair adds or resizes move, and every net
# whose pins changed loses its wires, so that the router takes it from the new guides.
set before [net_pins]
remove_fillers
global_route -start_incremental

# CLOCK FANOUT
# The tree stage splits clock buffers above the fanout limit (flow/clock_fanout.tcl). Repair here adds
# no clock load, so this finds none, and it stays as a guard.
if {$::env(CLOCK_FANOUT) ne ""} {
  split_clock_fanout $::env(CLOCK_FANOUT) $::env(CTS_BUF_LIST)
}

if {$::env(ECO_SLEW_MARGIN) ne ""} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}

# CAPACITANCE
# Sign-off judges capacitance on the routed nets at the slow corner. On IHP the global-route repair
# works from estimates, which fall short on long nets, and it left three output registers' Q pins at 304
# to 320 fF against their limit of 300 (nets of 1.5 to 1.7 mm to the east port buffers and a scan hop,
# commit fe1279a). Rebuffering is not used here (RSZ-0074, see REPAIR below), so a driver whose load at
# the slow scene is above (100 - ECO_CAP_MARGIN)% of its limit takes the next larger drive of its
# family. Such a cell is then legalised and its nets rerouted like any cell that repair resizes.
proc upsize_loaded_drivers {margin handle} {
  set log $::env(REPORTS)/5_3_eco_capacitance.log
  tee -file $log {report_check_types -max_capacitance -max_count 1000000 -digits 4}
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  set upsized 0
  set checked 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|Pin\s+Limit|-+$|Scene)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit cap slack]} {
      error "unparsed line in the capacitance report: $line"
    }
    incr checked
    if {$cap <= $limit * (100.0 - $margin) / 100.0} {
      continue
    }
    set split [string last / $pin]
    if {$split < 0} {
      puts $handle "capacitance: port $pin at $cap of $limit is left to the port's budget"
      continue
    }
    # OpenDB keeps the brackets of a register's index escaped in its instance names.
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for pin $pin in the capacitance report"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set master [[$inst getMaster] getName]
    if {[$net getSigType] eq "CLOCK" || ![regexp {^(.*_)([0-9]+)$} $master -> base size]} {
      puts $handle "capacitance: $pin ($master) at $cap of $limit is not resized"
      continue
    }
    set larger {}
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells */${base}*] {get_name $lib_cell}]] {
      set drive [string range $cell [string length $base] end]
      if {[string first $base $cell] == 0 && [string is digit -strict $drive] && $drive > $size
          && [lsearch -glob $::env(DONT_USE_CELLS) $cell] < 0} {
        lappend larger [list $drive $cell]
      }
    }
    if {$larger eq ""} {
      puts $handle "capacitance: $pin ($master) at $cap of $limit has no larger drive"
      continue
    }
    set cell [lindex [lsort -integer -index 0 $larger] 0 1]
    replace_cell [$inst getName] $cell
    puts $handle "capacitance: $pin at $cap of $limit, $master replaced by $cell"
    incr upsized
  }
  if {$checked == 0} {
    error "the capacitance report lists no pin"
  }
  puts $handle "capacitance: $checked pins read, $upsized drivers upsized"
}
if {$::env(ECO_CAP_MARGIN) ne ""} {
  upsize_loaded_drivers $::env(ECO_CAP_MARGIN) $handle
}
if {$hold < $margin_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}
read_mode func
if {$::env(ECO_SETUP_MARGIN) ne "" && $setup < $::env(ECO_SETUP_MARGIN) * [sta::time_ui_sta 1]} {
  if {$::env(CTS_VT_RELEASE) ne ""} {
    unset_dont_use $::env(CTS_VT_RELEASE)
    set_dont_use $::env(CTS_DONT_USE_CELLS)
  }
  # Buffers are not removed either: on the IHP layout of commit e4038eb that move crashed the resizer
  # (signal 11 in estimateSlewsAfterBufferRemoval).
  # On IHP the resizer cannot build some nets' route trees from the global routes (RSZ-0074). Such a net
  # and its cells are kept as they are, and the repair starts again from where it stopped. The marks are
  # taken off afterwards, so the database carries none.
  set kept {}
  for {set round 0} {$round < 50} {incr round} {
    set failed [catch {
      tee -file $::env(REPORTS)/5_3_eco_setup.log [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning]
    } message]
    if {!$failed} {
      break
    }
    set log [open $::env(REPORTS)/5_3_eco_setup.log]
    set output [read $log]
    close $log
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $output -> net_name]} {
      error $message
    }
    puts "setup repair stopped on net $net_name, which is now kept with its cells"
    puts $handle "setup repair stopped on net $net_name, which is now kept with its cells"
    set net [get_nets $net_name]
    lappend kept $net
    set_dont_touch $net
    foreach pin [get_pins -of_objects $net] {
      lappend kept [get_cells -of_objects $pin]
      set_dont_touch [get_cells -of_objects $pin]
    }
  }
  if {$failed} {
    error "setup repair stopped 50 times"
  }
  foreach object $kept {
    unset_dont_touch $object
  }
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
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  foreach pin [lsort -unique [split [string trim [read $file]] \n]] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
    puts $handle "routing stopped earlier on $pin without an access point: net [$net getName] rerouted"
  }
  close $file
}
puts $handle "ECO: $moved nets touched by repair, $changed nets rerouted"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]

# The router can stop on a pin that it finds without an access point (DRT-1231), on a net whose pins
# did not change: on the ASAP7 layout of commit d0239df it stopped on the scan enable of
# u_correlator.s2_magnitude[6], 37 um from the nearest moved cell. A second detailed_route in the same
# session then only repeats the stopped run's violations, so the stage ends with exit status 3 and the
# pins in ECO_ACCESS_PINS, and flow/eco_retry.sh runs it again, with those pins' nets unrouted before
# the route.
proc route_eco {route_args handle} {
  set log $::env(REPORTS)/5_3_eco_route.log
  if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
    return
  }
  set file [open $log]
  set output [read $file]
  close $file
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]]
  if {$pins eq ""} {
    error $message
  }
  set file [open $::env(ECO_ACCESS_PINS) a]
  foreach pin $pins {
    puts $file $pin
    puts "routing stopped on $pin without an access point"
  }
  close $file
  exit 3
}
if {$changed} {
  route_eco $route_args $handle
}

# ANTENNAS
# The rerouted nets can break the antenna rules again (IHP, Metal4 at a ratio of 233 against 200 on
# one output register's net in the first release run), so the route stage's rounds are repeated here.
if {$changed && $::env(ANTENNA_DIODE) ne ""} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE)
    route_eco $route_args $handle
  }
  check_antennas -report_file $::env(REPORTS)/5_3_eco_antenna.txt
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supply
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
write_db $::env(OUTPUT)
close $handle
