# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 carries all current north-south from the two ends where the top level reaches it.
# A VDD/VSS pair of 0.544 um straps with 0.072 um between them blocks 21 M7 tracks with
# their spacing. At a pitch of 71 tracks (4.544 um) the 37 pairs across the core take
# 29.5% of M7; at 70 tracks a 38th pair fitted and took the share to 30.3%. M6 only
# spreads the current between M7 and M5: 0.288 um straps at 4.48 um take 18.4% of M6.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.48 -offset 1.12
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 4.544 -offset 1.12 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart; the kit's deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Memories: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name memories -macro -cells fakeram_32x46 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
