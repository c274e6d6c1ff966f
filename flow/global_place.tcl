source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unclocked or unconstrained points, listed above"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

source flow/check_supply.tcl
check_supply -floorplanning

write_db $::env(OUTPUT)
