# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, M8 AND M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# An M8 strap over a rail cuts that rail and its neighbours of the other net off from their stacks,
# and pdngen stops on the channel (PDN-0179). So the M8 straps lie midway between two rails, where
# they clear the stack pads of both by 65 nm.
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 0.98 -pitch 2.16 -offset 0.135
# The M9 straps run to the die edge, where the chip's straps join them, so that no stack at the end
# rails is cut short (M8.L.1).
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 2.7 -extend_to_boundary

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
# The stacks hold two cuts a level so that they block few M3 to M7 tracks. Stacks and M8 arrays keep
# a cut pitch of 0.114 um, which leaves V6 to V8 at least 17 nm above the deck's cut spacing.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
