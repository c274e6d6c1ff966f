# LIBRARIES
if {$::env(LIBERTY_SUPPRESSIONS) ne ""} {
  source $::env(LIBERTY_SUPPRESSIONS)
}
set scenes {slow typical fast}
define_corners {*}$scenes
foreach scene $scenes setting {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($setting) {
    read_liberty -corner $scene $lib
  }
}

# DESIGN AND MODES
read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set ::clock_tree_built 1

proc read_mode {mode} {
  set ::env(MRC_MODE) $mode
  read_sdc $::env(SDC)
  if {$mode ne "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}
read_mode func

# PARASITICS
# Sign-off's extraction is used only when sign-off's copy of the layout is this very database, because
# a rebuilt layout leaves the last sign-off's SPEF behind. Otherwise the final stage's own SPEF stands in.
set handle [open $::env(REPORTS)/7_leakage_timing.rpt w]
set signed_layout [file join $::env(SIGNOFF_RESULT) layout final.odb]
set signed_off [expr {[file exists $signed_layout] && ![catch {exec cmp -s $::env(INPUT) $signed_layout}]}]
if {$signed_off} {
  foreach scene $scenes corner $::env(SIGNOFF_CORNERS) {
    read_spef -corner $scene [file join $::env(SIGNOFF_RESULT) parasitics $corner.spef]
  }
  puts $handle "parasitics: sign-off's extraction in $::env(SIGNOFF_RESULT)/parasitics ($::env(SIGNOFF_CORNERS))"
} else {
  foreach scene $scenes {
    read_spef -corner $scene $::env(FINAL_SPEF)
  }
  puts $handle "parasitics: $::env(FINAL_SPEF) from the final stage, since $signed_layout is not $::env(INPUT)"
}

# CHECKS
# Every batch is timed in both modes, setup and hold at every corner. A check passes while its worst
# slack stays at zero or above, or no lower and no more widespread than in the closed layout.
proc timing_figures {} {
  set figures {}
  foreach mode {func shift} {
    read_mode $mode
    foreach scene $::scenes {
      foreach side {max min} {
        set worst [sta::worst_slack_scene [get_scenes $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [get_scenes $scene] $side]
        dict set figures "$mode $scene $side" [list $worst $total]
      }
    }
  }
  read_mode func
  return $figures
}

proc failing_checks {figures} {
  set failing {}
  dict for {check values} $figures {
    lassign $values worst total
    lassign [dict get $::start $check] start_worst start_total
    if {$worst < min(0.0, $start_worst) - 1e-15 || $total < $start_total - 1e-15} {
      lappend failing $check
    }
  }
  return $failing
}

proc report_figures {handle label figures} {
  puts $handle $label
  dict for {check values} $figures {
    lassign $check mode scene side
    lassign $values worst total
    puts $handle [format "  %-5s %-7s %-5s wns %8.1f ps  tns %10.1f ps" $mode $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] [expr {$total * 1e12}]]
  }
}

# Cells on the worst failing paths of one check, as instance names.
proc cells_on_failing_paths {check} {
  lassign $check mode scene side
  read_mode $mode
  set limit [expr {min(0.0, [lindex [dict get $::start $check] 0]) / [sta::time_ui_sta 1]}]
  set names {}
  foreach path_end [sta::find_timing_paths -path_delay $side -scenes [get_scenes $scene] -slack_max $limit \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
  }
  read_mode func
  return [lsort -unique $names]
}

set start [timing_figures]
report_figures $handle "closed layout, slack" $start
flush $handle
puts "closed layout timed"

# VT LADDER
# Each swap goes one step towards RVT, to the master of the same name and footprint.
set ladder {}
foreach entry $::env(VT_SUFFIXES) {
  lappend ladder [lindex [split $entry :] 1]
}
set slower {}
for {set i 1} {$i < [llength $ladder]} {incr i} {
  dict set slower [lindex $ladder $i] [lindex $ladder [expr {$i - 1}]]
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc slower_master {master} {
  set name [$master getName]
  dict for {from to} $::slower {
    if {[string match *$from $name]} {
      set target [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$target ne "NULL" && [$target getWidth] == [$master getWidth] && [$target getHeight] == [$master getHeight]
          && [pin_shapes $target] eq [pin_shapes $master] && [llength [get_lib_cells -quiet */[$target getName]]]} {
        return $target
      }
      return ""
    }
  }
  return ""
}

proc is_physical {master_name} {
  foreach pattern $::env(PHYSICAL_CELLS) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Clock tree cells keep their masters, so that the tree stays as sign-off froze it.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap {name master_name} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

# SWAPS IN BATCHES
set batch_size $::env(LEAKAGE_BATCH)
set rejected {}
set swapped {}
set batch_count 0
set round 0
while 1 {
  incr round
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $rejected $name] || [is_physical [[$inst getMaster] getName]] || [on_clock_net $inst]} continue
    set target [slower_master [$inst getMaster]]
    if {$target ne ""} {
      lappend candidates [list $name [[$inst getMaster] getName] [$target getName] [worst_setup_slack $inst]]
    }
  }
  puts "round $round: [llength $candidates] cells can take a slower Vt"
  if {![llength $candidates]} break
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set queue {}
  for {set i 0} {$i < [llength $candidates]} {incr i $batch_size} {
    lappend queue [lrange $candidates $i [expr {$i + $batch_size - 1}]]
  }
  set kept_in_round 0
  while {[llength $queue]} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr batch_count
    foreach entry $batch {
      swap [lindex $entry 0] [lindex $entry 2]
    }
    set live {}
    foreach entry $batch {
      dict set live [lindex $entry 0] $entry
    }
    set undone 0

    # Undo the swaps that lie on failing paths until every check passes again. A failure that none of
    # them explains, such as a flop's clock pin load, undoes the whole batch and retries it in halves.
    while {[llength [set failing [failing_checks [timing_figures]]]]} {
      set culprits {}
      foreach check $failing {
        foreach name [cells_on_failing_paths $check] {
          if {[dict exists $live $name]} {
            lappend culprits $name
          }
        }
      }
      set culprits [lsort -unique $culprits]
      if {![llength $culprits]} {
        dict for {name entry} $live {
          swap $name [lindex $entry 1]
          incr undone
        }
        if {[dict size $live] > 1} {
          set entries [dict values $live]
          set half [expr {[llength $entries] / 2}]
          lappend queue [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]
        } else {
          dict set rejected [lindex [dict keys $live] 0] 1
        }
        set live {}
        puts $handle "batch $batch_count: failing $failing with no swap on its paths, batch undone"
        break
      }
      foreach name $culprits {
        swap $name [lindex [dict get $live $name] 1]
        dict set rejected $name 1
        dict unset live $name
        incr undone
      }
    }
    dict for {name entry} $live {
      lappend swapped $entry
    }
    incr kept_in_round [dict size $live]
    puts $handle "round $round batch $batch_count: [llength $batch] swaps tried, $undone undone, [dict size $live] kept"
    puts "round $round batch $batch_count: [llength $batch] swaps tried, $undone undone, [dict size $live] kept"
  }
  if {!$kept_in_round} break
}

# RESULT
set final [timing_figures]
report_figures $handle "after [llength $swapped] swaps, slack" $final
if {[llength [failing_checks $final]]} {
  error "the leakage ECO leaves failing checks: [failing_checks $final]"
}
set list [open $::env(REPORTS)/7_leakage_swaps.txt w]
puts $list "instance from to setup_slack_ps_before"
foreach entry $swapped {
  lassign $entry name from to slack
  puts $list "$name $from $to [format %.1f $slack]"
}
close $list
puts $handle "[llength $swapped] swaps to a slower Vt kept in $batch_count batches, [dict size $rejected] undone for good"
close $handle

# DATABASE, DEF AND NETLIST
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $stem.v
