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

# DESIGN
read_db $::env(INPUT)
set_thread_count $::env(THREADS)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
# read_sdc adds to the mode loaded before, so func's case analysis on scan_en is lifted by hand.
proc read_mode {mode} {
  set ::env(MRC_MODE) $mode
  read_sdc $::env(SDC)
  if {$mode ne "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}
read_mode func

# OWN EXTRACTION
# One set of rules serves every corner, as in sign-off. Extraction rewrites the wires in memory and
# drops the router's patches, so a session that extracts never writes the database.
proc extract {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# GUARD
# Every check is setup or hold in one mode at one corner. An endpoint fails when its slack lies below
# the check's margin and more than 0.01 ps below its slack in the closed layout, and a check fails
# when its worst slack falls at all. Slew, capacitance and fanout fail on
# any pin that the closed layout did not have in violation.
set margin(max) [expr {$::env(LEAKAGE_SETUP_MARGIN) * 1e-12}]
set margin(min) [expr {$::env(LEAKAGE_HOLD_MARGIN) * 1e-12}]
set resolution 1e-14

proc timing_state {} {
  set state [dict create]
  foreach mode {func shift} {
    read_mode $mode
    foreach scene $::scenes {
      foreach side {max min} {
        set worst [sta::worst_slack_scene [get_scenes $scene] $side]
        set worst_cells {}
        set worst_path 1e30
        foreach path_end [sta::find_timing_paths -path_delay $side -scenes [get_scenes $scene] \
            -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end slack] < $worst_path} {
            set worst_path [$path_end slack]
            set worst_cells [path_cells [$path_end path]]
          }
        }
        set ends [dict create]
        foreach path_end [sta::find_timing_paths -path_delay $side -scenes [get_scenes $scene] \
            -slack_max [expr {$::margin($side) / [sta::time_ui_sta 1]}] -group_path_count 1000000 -endpoint_path_count 1] {
          dict set ends [get_full_name [$path_end pin]] [list [$path_end slack] [path_cells [$path_end path]]]
        }
        dict set state check "$mode $scene $side" [list $worst $ends $worst_cells]
      }
    }
    set report [file join $::env(ECO_DIR) electrical.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    dict set state electrical $mode [electrical_violators $report]
  }
  read_mode func
  return $state
}

# Cells near a path, as a close and a wide list. The close list holds the cells on the path, the loads
# of its nets and the drivers of its gates' side inputs, whose slew the output takes on. The wide list
# adds every cell that shares a net with a cell on the path, the registers at its ends included, since
# a rerouted net beside a register's pins couples into the path's wires there.
proc net_cells {net {drivers_only 0}} {
  set cells {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_top_level_port] && (!$drivers_only || [$pin is_driver])} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return $cells
}

proc path_cells {path} {
  set pins [$path pins]
  set ends {}
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set close {}
  set nets {}
  foreach pin $pins {
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets $net
      if {[$pin is_driver]} {
        lappend close {*}[net_cells $net]
      }
    }
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    lappend close $name
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set inst_pin [$iterator next]
      set inst_net [$inst_pin net]
      if {$inst_net eq "NULL"} continue
      lappend nets $inst_net
      if {[$inst_pin is_load] && $name ni $ends} {
        lappend close {*}[net_cells $inst_net 1]
      }
    }
    $iterator finish
  }
  set wide {}
  foreach net [lsort -unique $nets] {
    lappend wide {*}[net_cells $net]
  }
  return [list [lsort -unique $close] [lsort -unique $wide]]
}

# The resized cells near a failure: the close ones, or the wide ones where no close cell is resized.
proc resized_near {cells resized} {
  lassign $cells close wide
  set near [lmap name $close {expr {[dict exists $resized $name] ? $name : [continue]}}]
  if {![llength $near]} {
    set near [lmap name $wide {expr {[dict exists $resized $name] ? $name : [continue]}}]
  }
  return $near
}

# Pins named in a violator report, each with the instance that drives its net.
proc electrical_violators {report} {
  set handle [open $report]
  set violators [dict create]
  foreach line [split [read $handle] \n] {
    set name [lindex $line 0]
    if {[llength $line] < 4 || ![llength [set pin [get_pins -quiet $name]]]} continue
    set drivers {}
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    dict set violators $name [lsort -unique [concat $drivers [get_full_name [get_cells -of_objects $pin]]]]
  }
  close $handle
  return $violators
}

# The checks that fail against the closed layout's state, and the resized cells near them.
proc guard_failures {state closed resized} {
  set failures {}
  set instances {}
  dict for {check values} [dict get $state check] {
    lassign $values worst ends worst_cells
    lassign [dict get $closed check $check] closed_worst closed_ends
    set side [lindex $check 2]
    if {$worst < $closed_worst - 1e-15} {
      lappend failures [format "%s worst %.2f ps below the closed %.2f ps" $check [expr {$worst * 1e12}] [expr {$closed_worst * 1e12}]]
      lappend instances {*}[resized_near $worst_cells $resized]
    }
    dict for {pin entry} $ends {
      lassign $entry slack cells
      set floor [expr {[dict exists $closed_ends $pin] ? [lindex [dict get $closed_ends $pin] 0] : $::margin($side)}]
      if {$slack < $floor - $::resolution} {
        lappend failures [format "%s endpoint %s at %.2f ps, was %.2f ps" $check $pin [expr {$slack * 1e12}] [expr {$floor * 1e12}]]
        lappend instances {*}[resized_near $cells $resized]
      }
    }
  }
  dict for {mode violators} [dict get $state electrical] {
    set closed_violators [dict get $closed electrical $mode]
    dict for {pin cells} $violators {
      if {![dict exists $closed_violators $pin]} {
        lappend failures "$mode electrical limit on $pin"
        lappend instances {*}[resized_near [list $cells $cells] $resized]
      }
    }
  }
  return [list $failures [lsort -unique $instances]]
}

proc state_summary {handle label state} {
  puts $handle $label
  dict for {check values} [dict get $state check] {
    lassign $check mode scene side
    lassign $values worst ends worst_cells
    puts $handle [format "  %-5s %-7s %-5s worst %8.2f ps, %5d endpoints below the margin" $mode $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] [dict size $ends]]
  }
  dict for {mode violators} [dict get $state electrical] {
    puts $handle [format "  %-5s slew, capacitance and fanout: %d pins in violation" $mode [dict size $violators]]
  }
}

# Leakage of the whole design at each corner, in W, from the power report.
proc leakage {} {
  set figures {}
  foreach scene $::scenes {
    set report [file join $::env(ECO_DIR) power_$scene.rpt]
    report_power -corner $scene -digits 6 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leak]} {
      error "no Total line in $report"
    }
    lappend figures $scene $leak
  }
  return $figures
}
