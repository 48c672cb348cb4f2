# Top grid: rails and M5 over the top's rows, M6 and M7 across the die, M8 and
# M9 for power only, with the supply pins on M9

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# M8 pairs every 5.22 um (a 24th of the partitions' pitch of 125.28 um) cross
# the middle of every partition and channel. M9 pairs every 6.25 um are centred
# on the columns of the 25 um bump grid, so that a 16 um pad covers three
# straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.22 -offset 0.86
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 2.208

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 and M7 straps of their own over them
# The drop analysis feeds a partition's current into the middle of its M5 pins,
# 58.32 um above its origin. So the straps are laid out from the origin, with a
# wide VSS and VDD pair on that line, and M7 twice as dense as the top's to
# carry the current up to the M8 pairs. A halo of 0.27 um lets the M5 stubs in
# the channels reach the outermost rails, which had no via at 1.08.
define_pdn_grid -name partitions -macro -cells fgdmx_port -voltage_domains CORE \
  -halo {0.27 0.27 0.27 0.27} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.428
add_pdn_stripe -grid partitions -layer M6 -width 0.544 -spacing 0.096 -pitch 116.64 -offset 58.0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Pacer memories: their M4 rails meet the M5 straps
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
