# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# M6 and M8 both run horizontally, so sparse M7 straps step between them. A stacked via
# from M6 to M9 would have to pass through the M8 straps of the other net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4

# The M6-M7 and M8-M9 cut pitches keep the via arrays within the kit's cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core grid's M5 straps cross the SRAM's M4 supply stripes.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# LANE GRID
# Lanes bring their supply out on M6, and the core grid's M7 straps cross them.
define_pdn_grid -name lane -macro -cells row_lane -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
