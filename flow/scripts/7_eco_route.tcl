# Detailed route that keeps every net with wires
# The router's own schedule runs its first three passes over every worker of
# the die, even where no net lacks wires: 15 to 16 minutes each on the top at
# 8 threads (run 14's trial). Here the first pass (incremental rip-up, which
# skips nets that have wires) routes the nets without wires once, and the
# passes after it are the router's own marker passes (its schedule's rows 3 to
# 16 and 18 to 24 without the near-marker row), which visit only the workers
# that hold a marker. It stops at the first pass without markers.
proc route_kept_wires { drc_report } {
  set shape 8
  set marker 32
  set passes {}
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend passes [list $offset $shape [expr { 2 * $shape }]]
  }
  foreach offset {0 -1 -2 -3 -4} fixed {3 3 3 3 3} {
    lappend passes [list $offset [expr { 2 * $shape }] [expr { $fixed * $shape }]]
  }
  foreach offset {-5 -6} {
    lappend passes [list $offset [expr { 2 * $shape }] [expr { 4 * $shape }]]
  }
  foreach offset {0 -1 -2 -3 -4 -6} fixed {4 4 10 10 10 10} {
    lappend passes [list $offset [expr { 4 * $shape }] [expr { $fixed * $shape }]]
  }
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  # size, offset, maze iterations, costs of markers, markers' decay,
  # rip-up mode (3 incremental, 0 markers), follow the guides
  drt::step_dr 7 0 3 $shape 0 $shape 0.95 3 1
  puts "kept-wire route: first pass, [drt::detailed_route_num_drvs] markers"
  set pass 0
  foreach item $passes {
    if { [drt::detailed_route_num_drvs] == 0 } {
      break
    }
    lassign $item offset drc fixed
    drt::step_dr 7 $offset 8 $drc $marker $fixed 0.95 0 0
    incr pass
    puts "kept-wire route: marker pass $pass, [drt::detailed_route_num_drvs] markers"
  }
  drt::step_end
}
