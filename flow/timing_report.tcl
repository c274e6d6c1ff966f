# Worst and total slack of each check at both corners, in ns, for the mode whose SDC is loaded.
proc report_corners {handle label} {
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene [get_scenes $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [get_scenes $scene] $side]
      puts $handle [format "%-5s %-5s %-6s wns %8.3f tns %10.3f" $label $scene $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
  }
}

# Cell count and utilization over the core, every instance included.
proc report_area {handle} {
  set block [ord::get_db_block]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  puts $handle [format "cells %d, cell area %.1f um2, utilization %.1f%%" $count [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
}

# Worst enable check of the clock gates at both corners, with the five worst gates of each.
proc report_gate_enables {path cell pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/$pin"]
    }
  }
  if {![llength $pins]} {
    error "no instance of the clock gate $cell"
  }
  set handle [open $path w]
  puts $handle "enable checks of [llength $pins] clock gates ($cell/$pin), times in the unit of the SDC"
  close $handle
  foreach {scene side} {slow max fast min} {
    report_checks -to $pins -scenes $scene -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 3 >> $path
  }
}
