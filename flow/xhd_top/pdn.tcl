add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strips and mesh
# Rows in the strips take M1 and M2 rails and M5 straps. M8 and M9 carry power over the
# whole L, each rail on an 8 um pitch, so that every bump of the 40 um grid stands on a
# strap crossing of its own net (VDD at 4 + 8k, VSS at 8 + 8k in both directions). The
# straps are 2.0 um wide, the layers' widest: the top routes no signal above M7, and at
# 1.6 um the mesh between the bumps and the engines' middles took a share of the drop that
# the wider straps cut by about a tenth in an exploratory analysis (run top-ir-1).
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each stack from M5 to M8 keeps two rows of cuts, 78 nm apart as V6 needs. Stacks over
# the whole crossing left M6 pads 1.6 um tall every 5.4 um under each M8 strap, which cut
# 40% of the strips' M6 tracks into short pieces.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -max_columns 2 -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# Each engine's supply pins are its M6 straps. M7 straps across the partition carry
# them up to the M8 mesh.
define_pdn_grid -name engine -macro -cells xhd_engine -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
