# The detailed router's own design-rule check over the whole die, against the closed layout's.
#
# The ECO routes no net, so the router never reports on its work. Its checker runs on the closed
# layout in the first round's session (closed_check.rpt), before any swap, and again on each database
# that the ECO writes. No session that runs it has extracted, since extraction drops the router's
# patches in memory (71,292 markers on the closed layout after extraction, 264 without).
# A marker that the closed layout does not have stops the stage. The closed layout's own markers are
# counted in the record and not judged here.

proc read_markers {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set markers [dict create]
  if {![llength $lines] || [lindex $lines 0] eq ""} {
    return $markers
  }
  if {[llength $lines] % 3} {
    error "$path: [llength $lines] lines do not make whole markers of three lines"
  }
  foreach {type sources box} $lines {
    if {![regexp {^violation type: (.+)$} $type -> kind]
        || ![regexp {^\s*srcs:(.*)$} $sources -> names]
        || ![regexp {^\s*bbox = (.+) on Layer (\S+)$} $box -> rect layer]} {
      error "$path: unparsed marker\n$type\n$sources\n$box"
    }
    dict incr markers [list $kind $layer $rect [lsort [string trim $names]]]
  }
  return $markers
}

proc write_markers {path} {
  file delete $path
  drt::check_drc -output_file $path
  if {![file exists $path]} {
    error "the router's check wrote no report $path"
  }
  return [read_markers $path]
}

proc marker_count {markers} {
  set count 0
  dict for {key number} $markers {
    incr count $number
  }
  return $count
}

# Runs the check on the block in memory and returns the markers that the closed layout lacks, each
# as {kind layer rect sources}.
proc new_markers {} {
  set closed_path [file join $::env(ECO_DIR) closed_check.rpt]
  if {![file exists $closed_path]} {
    error "no check of the closed layout at $closed_path"
  }
  set closed [read_markers $closed_path]
  set path [file join $::env(ECO_DIR) $::env(TAG)_check.rpt]
  set markers [write_markers $path]
  set new {}
  dict for {key number} $markers {
    set before [expr {[dict exists $closed $key] ? [dict get $closed $key] : 0}]
    if {$number > $before} {
      lappend new $key
    }
  }
  puts "router check: [marker_count $markers] markers, closed layout [marker_count $closed], [llength $new] new"
  return $new
}

# The rectangle of a marker in database units.
proc marker_rect {marker} {
  set rect [lindex $marker 2]
  if {![regexp {^\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)$} $rect -> x0 y0 x1 y1]} {
    error "unparsed marker box $rect"
  }
  set units [[ord::get_db_block] getDefUnits]
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
}

# Stops on any marker that the closed layout lacks.
proc check_new_markers {} {
  set new [new_markers]
  if {[llength $new]} {
    error "the router's check finds [llength $new] markers that the closed layout lacks, first [lindex $new 0]"
  }
}
