# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS, DROPS AND MESH
# M7 straps run north to south across the whole die. In the spine they take
# the cell rails straight up from M2, over the slices they land on the slices'
# M6 power pins. M8 and M9 form the mesh, fed at the bumps on M9. M3 to M6
# carry no top straps, since the through wires of the spine need them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}

# The stock cuts of the M2 to M7 stack stand 34 nm apart on V6, under the deck's
# 45 nm spacing, so they are spread to a pitch of 80 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# The stock via arrays between M8 and M9 break the rule deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE DROPS
# The stock vias between M6 and M7 stand closer than the deck's V6 spacing.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrs_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
