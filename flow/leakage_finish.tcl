read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# FILL
# Narrower cells leave gaps at their right edge.
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source flow/check_supply.tcl
check_supply
source flow/leakage_places.tcl
puts "[expr {[llength [$block getInsts]] - $before}] fill cells added"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
source flow/leakage_drc.tcl
check_new_markers

# DATABASE, DEF AND NETLIST
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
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
write_verilog -remove_cells [lsort -unique $physical] $stem.v
