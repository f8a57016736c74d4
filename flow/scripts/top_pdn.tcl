# Top grid: rails and M5/M6 straps in the strip, an M8/M9 mesh over the whole die that drops
# through M7 straps to M6, and from there to the partitions' M5 pins and the SRAMs' M4 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# The M6 pairs stand clear of the partitions' pin rows (1.08 um above a multiple of 5.4 on the
# south edge, 2.08 on the north edge), because a strap over a pin row leaves the pins no via from
# M6 and the partitions' abstract closes M5 around them.
#
# Each SRAM draws about 3 mW from its M4 pins, and most of its static drop lies in M6 and M7 on
# the way up to the mesh (with M6 and M7 pitches of 5.4 and 21.6 um it read 3.3% against the top's
# 2%). Wider M6 straps and M7 and M8 at half that pitch shorten and widen that path.
add_pdn_stripe -grid top -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 9.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays between M6 and M7, and between M8 and M9, stand closer than the
# deck allows, so these two connects get a cut pitch of their own
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 straps of the top cross their M5 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells stc_channel -halo 0
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M5 straps of the top cross their M4 pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_.*} -halo 2
add_pdn_connect -grid srams -layers {M4 M5}
