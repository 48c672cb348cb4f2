# Top grid: rails and M5 over the top's rows, M6 and M7 across the die, M8 and
# M9 for power only, with the supply pins on M9

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins meet the top's M6 straps
define_pdn_grid -name partitions -macro -cells fgdmx_port -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

# Pacer memories: their M4 rails meet the M5 straps
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
