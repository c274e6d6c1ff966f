# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, METAL5 AND TOPMETAL1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# A Metal5 strap over a rail cuts that rail and its neighbours of the other net off from their stacks,
# and pdngen stops on the channel (PDN-0179). So the Metal5 straps lie midway between two rails, at
# the TopMetal1 pitch of 20 rows, and take 3.9% of the layer from signals.
add_pdn_stripe -grid core -layer Metal5 -width 1.46 -spacing 36.34 -pitch 75.6 -offset 9.45
# The TopMetal1 straps run to the north and south die edges, where the chip's straps of the same layer
# and pitch join them, so that each strap is fed at both ends.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary

# VIAS
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
