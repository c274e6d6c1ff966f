source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes go in before the fill, so they find free sites. Each round reroutes the nets it touched.
if {$::env(ANTENNA_DIODE) ne ""} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS)/5_2_route_antenna.txt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source flow/check_supply.tcl
check_supply

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(OUTPUT)
