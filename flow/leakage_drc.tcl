# The detailed router's own design-rule check over the whole die, against the closed layout's.
#
# The ECO routes no net, so the router never reports on its work. Its checker runs on the closed
# layout in the first round's session (closed_check.rpt), before any swap, and again on each database
# that the ECO writes. No session that runs it has extracted, since extraction drops the router's
# patches in memory (71,292 markers on the closed layout after extraction, 264 without).
# Each marker of the whole-die check is confirmed in a window of its own before it counts.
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

# The die's markers go to NAME.die.rpt and the confirmed ones to the report itself.
proc write_markers {path} {
  set die [file rootname $path].die.rpt
  file delete $path $die
  drt::check_drc -output_file $die
  if {![file exists $die]} {
    error "the router's check wrote no report $die"
  }
  set confirmed [confirm_markers [read_markers $die] [file rootname $path].window.rpt]
  set handle [open $path w]
  dict for {key number} $confirmed {
    lassign $key kind layer rect sources
    for {set index 0} {$index < $number} {incr index} {
      puts $handle "violation type: $kind\n\tsrcs: [join $sources]\n\tbbox = $rect on Layer $layer"
    }
  }
  close $handle
  return $confirmed
}

# The check runs in tiles of seven gcells, each loading what lies within 2 um of it. Near the edge
# of that margin a tile sees only part of a net's shapes, so it reports gaps, stubs and line ends
# that the layout does not have (all 211 markers on the closed layout of release 1.1, and none of
# them confirmed). Each marker is therefore checked again in a window 1 um around it, and it is kept
# only if that check reports it too. A tile runs when the window meets its own area grown by 0.5 um,
# so no tile whose 2 um margin ends at the marker runs. Markers within 0.1 um share a window of at
# most 0.2 um.
proc confirm_markers {markers path} {
  set units [[ord::get_db_block] getDefUnits]
  set reach $units
  set gather [expr {$units / 10}]

  # Windows
  set windows {}
  dict for {key number} $markers {
    lassign [marker_rect $key] x0 y0 x1 y1
    set index 0
    set found -1
    foreach window $windows {
      lassign [lindex $window 0] a0 b0 a1 b1
      if {$x0 <= $a1 + $gather && $x1 >= $a0 - $gather && $y0 <= $b1 + $gather && $y1 >= $b0 - $gather
          && max($a1, $x1) - min($a0, $x0) <= 2 * $gather && max($b1, $y1) - min($b0, $y0) <= 2 * $gather} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend windows [list [list $x0 $y0 $x1 $y1] [list $key]]
    } else {
      lassign [lindex $windows $found] box keys
      lassign $box a0 b0 a1 b1
      set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
      lset windows $found [list $box [linsert $keys end $key]]
    }
  }

  # Check again
  set confirmed [dict create]
  foreach window $windows {
    lassign $window box keys
    lassign $box x0 y0 x1 y1
    file delete $path
    drt::check_drc -box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
      -output_file $path
    if {![file exists $path]} {
      error "the router's check wrote no report $path"
    }
    set again [read_markers $path]
    foreach key $keys {
      if {[dict exists $again $key]} {
        dict set confirmed $key [expr {min([dict get $markers $key], [dict get $again $key])}]
      }
    }
  }
  file delete $path
  puts "router check: [marker_count $markers] markers in [llength $windows] windows, [marker_count $confirmed] confirmed"
  return $confirmed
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
