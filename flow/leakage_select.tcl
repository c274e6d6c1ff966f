source flow/leakage_load.tcl
set db [ord::get_db]

# CLOSED LAYOUT
# Its state on the ECO's own extraction is the reference of every later round.
extract [file join $::env(ECO_DIR) closed.spef]
set closed [timing_state]
set handle [open [file join $::env(ECO_DIR) closed.state] w]
puts $handle $closed
close $handle
set handle [open [file join $::env(ECO_DIR) closed.rpt] w]
state_summary $handle "closed layout: slack on own extraction" $closed
puts $handle "leakage [join [lmap {scene watts} [leakage] {format "%s %.4f uW" $scene [expr {$watts * 1e6}]}] {, }]"
close $handle

# KEPT CELLS
# Clock-tree cells, clock gates and flops touch a clock net, and resizing them would reroute it.
# Tie cells, the buffers on the ports, antenna diodes and hold buffers keep their masters too.
# A cell whose step would leave a wire off its pin keeps its master as well (flow/leakage_keep_routing.tcl),
# so that no net is routed again.
source flow/leakage_keep_routing.tcl
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc kept_reason {inst} {
  set master [[$inst getMaster] getName]
  if {[matches $master $::env(PHYSICAL_CELLS)]} {
    return physical
  }
  if {[matches $master $::env(TIE_CELLS)]} {
    return tie
  }
  if {$::env(ANTENNA_DIODE) ne "" && [matches $master $::env(ANTENNA_DIODE)]} {
    return diode
  }
  if {[matches [$inst getName] $::env(LEAKAGE_HOLD_BUFFERS)]} {
    return hold_buffer
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      return clock
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
  }
  return ""
}

# STEPS
# A Vt step goes to the next slower flavour of the same name and footprint. A drive step is taken
# from the list that the LEF and Liberty allow.
set ladder [lmap entry $::env(VT_SUFFIXES) {lindex [split $entry :] 1}]
proc vt_step {master} {
  set name [$master getName]
  for {set index 1} {$index < [llength $::ladder]} {incr index} {
    set suffix [lindex $::ladder $index]
    if {[string match *$suffix $name]} {
      set target [$::db findMaster [string range $name 0 end-[string length $suffix]][lindex $::ladder [expr {$index - 1}]]]
      if {$target ne "NULL" && [$target getWidth] == [$master getWidth]} {
        return [$target getName]
      }
    }
  }
  return ""
}

set drive_steps [dict create]
set handle [open $::env(LEAKAGE_STEPS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 2 && ![string match #* $line] && ![string match generated* $line]} {
    dict set drive_steps [lindex $line 0] [lindex $line 1]
  }
}
close $handle

# SLACK THROUGH EACH CELL
# The worst slack on any pin of the cell, over every corner, in ps.
proc cell_slack {name side} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Only cells that have a step are timed and listed.
set table [open [file join $::env(ECO_DIR) cells.tsv] w]
puts $table "instance\tmaster\tsetup_ps\thold_ps\tkept\tstep"
set stepped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set reason [kept_reason $inst]
  if {$reason eq "physical"} continue
  set target [vt_step [$inst getMaster]]
  set kind vt
  if {$target eq "" && [dict exists $drive_steps $master]} {
    set target [dict get $drive_steps $master]
    set kind drive
  }
  if {$target ne ""} {
    if {$reason eq "" && [routing_kept $inst [$db findMaster $target]] ne ""} {
      set reason routing
    }
    lappend stepped [list [$inst getName] $master $target $kind $reason]
  }
}
set slacks [dict create]
foreach mode {func shift} {
  read_mode $mode
  foreach entry $stepped {
    set name [lindex $entry 0]
    foreach side {max min} {
      set slack [cell_slack $name $side]
      if {![dict exists $slacks $name $side] || $slack < [dict get $slacks $name $side]} {
        dict set slacks $name $side $slack
      }
    }
  }
}
read_mode func
set candidates {}
foreach entry $stepped {
  lassign $entry name master target kind reason
  set setup [dict get $slacks $name max]
  set hold [dict get $slacks $name min]
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $name $master $setup $hold [expr {$reason eq "" ? "-" : $reason}] $target]
  if {$reason eq ""} {
    lappend candidates [list $name $master $target $kind $setup]
  }
}
close $table
if {$::env(LEAKAGE_MEASURE_ONLY) ne ""} {
  exit
}

# SELECTION
# Candidates go in by falling setup slack, a batch at a time. After each batch every check is timed,
# and the batch's cells on a failing path or at a new electrical violation go back, until the checks
# pass. A cell that went back is not tried again.
proc swap {name master_name} {
  set inst [$::block findInst $name]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst swapMaster [$::db findMaster $master_name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

set report [open [file join $::env(ECO_DIR) select.rpt] w]
set selected {}
foreach kind {vt drive} {
  set ordered [lsort -real -decreasing -index 4 [lmap entry $candidates {expr {[lindex $entry 3] eq $kind ? $entry : [continue]}}]]
  puts $report "$kind steps: [llength $ordered] candidates"
  puts "$kind steps: [llength $ordered] candidates"
  set queue {}
  for {set index 0} {$index < [llength $ordered]} {incr index $::env(LEAKAGE_BATCH)} {
    lappend queue [lrange $ordered $index [expr {$index + $::env(LEAKAGE_BATCH) - 1}]]
  }
  set batch_count 0
  while {[llength $queue]} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr batch_count
    set live [dict create]
    foreach entry $batch {
      swap [lindex $entry 0] [lindex $entry 2]
      dict set live [lindex $entry 0] $entry
    }
    set undone 0
    while {[dict size $live]} {
      lassign [guard_failures [timing_state] $closed $live] failures culprits
      if {![llength $failures]} break
      set culprits [lsort -unique $culprits]

      # A failure that no cell of the batch explains sends the batch back, to be tried again in halves.
      if {![llength $culprits]} {
        puts $report "  batch $batch_count: [lindex $failures 0], with no cell of the batch near it"
        set entries [dict values $live]
        dict for {name entry} $live {
          swap $name [lindex $entry 1]
          incr undone
        }
        set live [dict create]
        if {[llength $entries] > 1} {
          set half [expr {[llength $entries] / 2}]
          set queue [linsert $queue 0 [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]]
        }
        break
      }
      foreach name $culprits {
        swap $name [lindex [dict get $live $name] 1]
        dict unset live $name
        incr undone
      }
    }
    dict for {name entry} $live {
      lappend selected $entry
    }
    puts $report "  batch $batch_count: [llength $batch] tried, $undone undone, [dict size $live] kept"
    puts "$kind batch $batch_count: [llength $batch] tried, $undone undone, [dict size $live] kept"
    flush $report
  }
}
close $report

set handle [open [file join $::env(ECO_DIR) select.txt] w]
foreach entry $selected {
  lassign $entry name from to kind
  puts $handle "$name $from $to $kind"
}
close $handle
