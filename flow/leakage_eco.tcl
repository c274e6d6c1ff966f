set eco $::env(ECO_DIR)
# Each session's settings pass through the environment and overwrite it, so the stage's own are kept.
set output $::env(OUTPUT)
set stem [file rootname $output]
file delete -force $eco
file mkdir $eco
file copy $::env(INPUT) $eco/closed.odb
set record [open $::env(REPORTS)/7_leakage_eco.rpt w]

# Each step is an OpenROAD session of its own, because extraction drops the router's patches from the
# database in memory. The settings pass through the environment.
proc session {script tag args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set ::env(TAG) $tag
  set log $::eco/${tag}_[string map {leakage_ ""} [file rootname [file tail $script]]].log
  puts "$tag: $script"
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script > $log 2>@1}]} {
    puts [exec tail -n 30 $log]
    error "$tag: $script failed, log in $log"
  }
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc failure_count {tag} {
  if {![regexp -line {^(\d+) guard failures} [read_file $::eco/$tag.rpt] -> count]} {
    error "$tag.rpt has no guard failure count"
  }
  return $count
}

# SELECTION ON THE CLOSED EXTRACTION
session flow/leakage_select.tcl select INPUT $eco/closed.odb
puts $record [read_file $eco/closed.rpt]
puts $record [read_file $eco/select.rpt]
set swapped [dict create]
foreach line [split [string trim [read_file $eco/select.txt]] \n] {
  if {[llength $line] == 4} {
    dict set swapped [lindex $line 0] [lrange $line 1 3]
  }
}
puts $record "[dict size $swapped] cells selected"

# ROUNDS
# Every round starts from the closed database with the cells still resized, routes the nets whose pins
# moved, extracts and times the result. The resized cells near a failure go back to their masters, with
# the closed layout's wires, in the next round, which ends the rounds when it sends back nothing.
set round 0
while 1 {
  incr round
  if {$round > $::env(LEAKAGE_ROUNDS)} {
    error "the guard still fails after $::env(LEAKAGE_ROUNDS) rounds"
  }
  set tag round$round
  write_file $eco/$tag.swaps [join [lmap {name entry} $swapped {list $name [lindex $entry 1]}] \n]\n
  write_file $eco/$tag.resized [join [lmap {name entry} $swapped {list $name {*}$entry}] \n]\n
  session flow/leakage_route.tcl $tag INPUT $eco/closed.odb OUTPUT $eco/$tag.odb SWAPS $eco/$tag.swaps PLACES $eco/closed.places
  session flow/leakage_time.tcl $tag INPUT $eco/$tag.odb CLOSED_STATE $eco/closed.state SWAPPED $eco/$tag.resized
  set rerouted [llength [split [string trim [read_file $eco/$tag.nets]] \n]]
  set failures [failure_count $tag]
  set markers [llength [split [string trim [read_file $eco/$tag.markers]] \n]]
  set timing_reverts [split [string trim [read_file $eco/$tag.suspects]] \n]
  set reverts [lsort -unique [concat $timing_reverts [split [string trim [read_file $eco/$tag.drc_suspects]] \n]]]
  puts $record "round $round: [dict size $swapped] cells resized, $rerouted nets rerouted, $markers new router-check markers, $failures guard failures, [llength $reverts] sent back"
  if {$markers} {
    puts $record "  markers: [read_file $eco/$tag.markers]"
  }
  puts $record [read_file $eco/$tag.rpt]
  flush $record
  if {!$failures && !$markers} break
  if {$failures && ![llength $timing_reverts]} {
    error "round $round fails the guard with no resized cell near the failure"
  }
  foreach name $reverts {
    dict unset swapped $name
  }
}
set input $eco/$tag.odb

# FILL, DATABASE AND FINAL TIMING
# The database is written before extraction, so that it keeps the router's patches.
session flow/leakage_finish.tcl finish INPUT $input OUTPUT $output PLACES $eco/closed.places
session flow/leakage_time.tcl final INPUT $output CLOSED_STATE $eco/closed.state SWAPPED $eco/$tag.resized
file copy -force $eco/final.spef $stem.spef
if {[failure_count final]} {
  error "the final database fails the guard"
}
puts $record [read_file $eco/final.rpt]

# RESIZED CELLS
set families [dict create]
dict for {name entry} $swapped {
  dict incr families [lrange $entry 0 1]
}
set list [open $::env(REPORTS)/7_leakage_swaps.txt w]
puts $list "instance from to step"
dict for {name entry} $swapped {
  puts $list "$name $entry"
}
close $list
puts $record "[dict size $swapped] cells resized after $round rounds"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
  puts $record [format "  %-26s %-26s %5d" {*}$pair $count]
}
close $record
