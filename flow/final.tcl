source flow/load.tcl
source flow/timing_report.tcl
source flow/parasitics.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# NET NAMES
# Verilog gives nets and instances one namespace, so a net named like an instance stops the stage.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of an instance"
  }
}

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final.v

# PARASITICS
load_extracted $final.spef

# TIMING BY MODE AND CORNER
set handle [open $::env(REPORTS)/6_final_timing.rpt w]
puts $handle "extracted parasitics, slack in ns"
report_area $handle
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $handle [format "without fill and decap: cell area %.1f um2, utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
foreach mode {func shift} {
  read_mode $mode
  report_corners $handle $mode
}
close $handle

# WORST PATHS AND DESIGN RULES, FUNCTIONAL MODE
read_mode func
set report $::env(REPORTS)/6_final_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/6_final_drv.rpt
clock_report $::env(REPORTS)/6_final_clock.txt $::env(CLOCK_GATE_CELL)
report_gate_enables $::env(REPORTS)/6_final_gate_enables.txt $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_ENABLE)
