source flow/leakage_load.tcl

# TIMING ON OWN EXTRACTION
set stem [file join $::env(ECO_DIR) $::env(TAG)]
extract $stem.spef
set state [timing_state]
set handle [open $stem.state w]
puts $handle $state
close $handle

# GUARD AGAINST THE CLOSED LAYOUT
set report [open $stem.rpt w]
state_summary $report "$::env(TAG): slack on own extraction" $state
puts $report "leakage [join [lmap {scene watts} [leakage] {format "%s %.4f uW" $scene [expr {$watts * 1e6}]}] {, }]"
if {$::env(CLOSED_STATE) ne ""} {
  set handle [open $::env(CLOSED_STATE)]
  set closed [read $handle]
  close $handle
  set resized [dict create]
  set handle [open $::env(SWAPPED)]
  foreach line [split [read $handle] \n] {
    if {[llength $line]} {
      dict set resized [lindex $line 0] 1
    }
  }
  close $handle
  lassign [guard_failures $state $closed $resized] failures instances
  puts $report "[llength $failures] guard failures"
  foreach failure $failures {
    puts $report "  $failure"
  }
  set handle [open $stem.suspects w]
  puts $handle [join [lsort -unique $instances] \n]
  close $handle
}
close $report
