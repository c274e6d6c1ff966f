# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS TO M9
# The straps run to the die edge, where the chip's straps join them, so that no stack at the end
# rails is cut short (M8.L.1).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The stacks hold two cuts a level so that they block few M3 to M7 tracks, and the cut pitch keeps
# V6 and V8 at the spacing of the rules deck, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
