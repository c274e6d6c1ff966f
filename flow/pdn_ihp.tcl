# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS TO TOPMETAL1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 MESH
# The Metal5 straps are a grid of their own because in one grid with the rails pdngen stops on channels
# it cannot repair (PDN-0179), and joining them to the rails walls off Metal2 to Metal4 under every strap.
define_pdn_grid -name mesh -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid mesh -layer Metal5 -width 1.0 -spacing 1.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid mesh -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}
