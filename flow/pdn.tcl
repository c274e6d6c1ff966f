read_db $::env(INPUT)
source $::env(PDN_TCL)
pdngen

source flow/check_supply.tcl
check_supply -floorplanning

write_db $::env(OUTPUT)
