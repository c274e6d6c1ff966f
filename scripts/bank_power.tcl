# INPUTS
foreach name {LIBERTY ODB SPEF ACTIVITY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBERTY) $::env(ODB) $::env(SPEF) $::env(ACTIVITY)] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}
file mkdir $::env(OUT)

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The sign-off activity file fills an array in its own namespace before setting the pins.
namespace eval ::so {}
source $::env(ACTIVITY)

# CELL KINDS
set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $inst] 1
}
if {[dict size $registers] == 0} {
  puts "Error: no registers in $::env(ODB)"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc annotation {pin} {
  set key [string map {/ .} [plain $pin]]
  if {![info exists ::so::activity($key)]} {
    puts "Error: no activity for $key in $::env(ACTIVITY)"
    exit 1
  }
  return $::so::activity($key)
}

# REGISTER DATA PINS HELD STILL
# Every pin of a register but the clock is set still, so that the internal power left, which
# cells.tsv gives for registers, is the clock pin's own. This must come before the first power
# query, because afterwards each change of activity makes the tool propagate again. The duty
# is kept from the annotation, which state-dependent clock pin power reads.
foreach inst [all_registers -cells -edge_triggered] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    sta::set_power_pin_activity $pin 0 [lindex [annotation $pin] 1]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [open $::env(OUT)/cells.tsv w]
set pins [open $::env(OUT)/pins.tsv w]
puts $cells "instance\tcell\tkind\tx_um\ty_um\tinternal_w\tswitching_w"
puts $pins "instance\tpin\tdirection\tnet\tclock\tdensity\tnet_cap_f"

# PORTS
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  if {$direction ni {input output} || [$bterm getNet] eq "NULL"} continue
  puts $pins [join [list PORT [$bterm getName] $direction [[$bterm getNet] getName] 0 - -] \t]
}

# INSTANCES AND PINS
# The still register pins are written with the workload's activity from the annotation.
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  set library_cell [$inst liberty_cell]
  set location [[sta::sta_to_db_inst $inst] getLocation]
  set x [format %.3f [expr {double([lindex $location 0]) / $dbu}]]
  set y [format %.3f [expr {double([lindex $location 1]) / $dbu}]]
  if {$library_cell eq "NULL"} {
    puts $cells [join [list $name $cell physical $x $y - -] \t]
    continue
  }
  set kind logic
  if {[dict exists $registers [get_full_name $inst]]} {
    set kind register
  } elseif {[$library_cell is_buffer]} {
    set kind buffer
  } elseif {[$library_cell is_inverter]} {
    set kind inverter
  }
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set direction [get_property $pin direction]
    set clock [get_property $pin is_clock]
    set clocked [expr {$clocked || $clock}]
    set activity [get_property $pin activity]
    if {[lindex $activity 2] ne "user"} {
      incr unannotated
    }
    set density [lindex $activity 0]
    if {$kind eq "register" && !$clock} {
      set density [lindex [annotation $pin] 0]
    }
    set cap -
    if {$direction eq "output"} {
      set cap [format %.6g [[$pin net] capacitance $scene max]]
    }
    puts $pins [join [list $name [get_property $pin lib_pin_name] $direction [plain [$pin net]] $clock $density $cap] \t]
  }
  # A clocked cell that is not an edge-triggered register is an integrated clock gate.
  if {$kind eq "logic" && $clocked} {
    set kind clock_gate
  }
  set power [sta::instance_power $inst $scene]
  puts $cells [join [list $name $cell $kind $x $y [lindex $power 0] [lindex $power 1]] \t]
}
close $cells
close $pins
if {$unannotated} {
  puts "Error: $unannotated pins have no activity from $::env(ACTIVITY)"
  exit 1
}
puts "REGISTERS [dict size $registers]"
