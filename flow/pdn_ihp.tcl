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

# No Metal5 mesh: built as a second pdngen grid its straps crossed the rail stacks of the other net
# and shorted to them, in one grid with the rails pdngen stops on channels it cannot repair (PDN-0179),
# and the rails and TopMetal1 straps alone keep the static drop near 0.5%.
