# Detailed route that keeps every net with wires
# Where nets have wires, the router itself turns the rip-up of its first
# three passes into an incremental one, which routes only the nets without
# wires and keeps every other net. Its first pass still visits every worker
# of the die however few nets lack wires: 15.1 minutes on run 14's top at 8
# threads. There it left 569 markers, and with more than 100 the router's
# next pass visits every worker again (15.8 minutes, down to 154 markers);
# the passes after it took about a minute each. 141 of the 569 lie on
# untouched clock nets, which carry the tree's double-spacing rule, 137 of
# them against the power rails beside their vias; the route stage had left
# that wiring at 0 markers. A schedule whose second pass repairs markers only
# was slower (18 minutes for 569 to about 230 markers), so the router's own
# schedule stays.
proc route_kept_wires { drc_report } {
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
}
