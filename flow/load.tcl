# LIBRARIES
if {$::env(LIBERTY_SUPPRESSIONS) ne ""} {
  source $::env(LIBERTY_SUPPRESSIONS)
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(TOP)
}

# CONSTRAINTS AND PARASITICS
# Placement and setup repair use the functional mode. The flow mode leaves scan_en free so that
# hold repair sees the shift paths, and it serves the stages after the clock tree.
if {![info exists ::env(MRC_MODE)]} {
  set ::env(MRC_MODE) func
}
read_sdc $::env(SDC)

# Switches the loaded SDC to another mode. read_sdc adds to what an earlier mode set, so the func mode's
# case analysis on scan_en is lifted by hand, or the scan enable paths go untimed in the other modes.
proc read_mode {mode} {
  set ::env(MRC_MODE) $mode
  read_sdc $::env(SDC)
  if {$mode ne "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
