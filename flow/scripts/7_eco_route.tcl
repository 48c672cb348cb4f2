# Detailed route that keeps every net with wires
#
# Where nets have wires, the router turns the rip-up of its schedule's first
# three passes into an incremental one, which routes only the nets without
# wires, but each of those passes still visits every worker of the die. With
# more than 100 markers left, its marker passes do so as well. On run 14's top
# its first pass took 15.1 minutes at 8 threads and left 569 markers, and the
# second took another 15.8 minutes.
#
# Most of those markers came from the clock nets that keep their wires. They
# carry the tree's non-default rule (double spacing). The route stage had
# left their wiring at 0 markers, but the first pass of this route, reading
# it back from the database, flagged 141 markers on them, 137 against VDD or
# VSS on M1 or M2 beside a via of the clock net; we did not find in the
# router why. So the nets that keep their wires lose their non-default rule
# for this route only, and get it back after it. The rule decides how the
# router draws new wires; the kept wires were drawn under it, and here they
# are checked against the technology's own rules, as sign-off's DRC checks
# them. On the same saved round (run 14's top) the first pass then left 83
# markers instead of 569.
#
# The route is the router's first pass (incremental rip-up: only nets without
# wires are routed) and then its own marker passes (its schedule's rows 3 to
# 16), which with 100 markers or fewer visit only the workers that hold one.
# It stops at the first pass without markers.
#
# A marker pass may rip up a kept net beside a marker. A kept net that had a
# non-default rule and whose wiring changed would have been drawn without its
# rule, so the route fails if any did, and the ECO stage goes on to its next
# attempt.

# Wiring of a net as a list of shapes, to tell whether the route changed it
proc kept_wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set layer via:[[$shape getTechVia] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

proc route_kept_wires { drc_report } {
  set block [ord::get_db_block]

  # Nets that keep their wires and have a non-default rule
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$net getWire] != "NULL" } {
      lappend ruled [list $net $rule [kept_wire_shapes $net]]
      $net setNonDefaultRule NULL
    }
  }
  puts "kept-wire route: [llength $ruled] nets keep their wires under a non-default rule, which is off for this route"

  set shape 8
  set marker 32
  set passes {}
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend passes [list $offset $shape [expr { 2 * $shape }]]
  }
  foreach offset {0 -1 -2 -3 -4} {
    lappend passes [list $offset [expr { 2 * $shape }] [expr { 3 * $shape }]]
  }
  foreach offset {-5 -6} {
    lappend passes [list $offset [expr { 2 * $shape }] [expr { 4 * $shape }]]
  }
  set failed [catch {
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    # size, offset, maze iterations, costs of markers, markers' decay,
    # rip-up mode (3 incremental, 0 markers), follow the guides
    set start [clock seconds]
    drt::step_dr 7 0 3 $shape 0 $shape 0.95 3 1
    puts [format "kept-wire route: first pass, %d markers, %.1f min" [drt::detailed_route_num_drvs] \
      [expr { ([clock seconds] - $start) / 60.0 }]]
    set pass 0
    foreach item $passes {
      if { [drt::detailed_route_num_drvs] == 0 } {
        break
      }
      lassign $item offset drc fixed
      set start [clock seconds]
      drt::step_dr 7 $offset 8 $drc $marker $fixed 0.95 0 0
      incr pass
      puts [format "kept-wire route: marker pass %d, %d markers, %.1f min" $pass [drt::detailed_route_num_drvs] \
        [expr { ([clock seconds] - $start) / 60.0 }]]
    }
    drt::step_end
  } message]

  # The rules go back, and the kept nets under them must keep their wiring
  set changed {}
  foreach item $ruled {
    lassign $item net rule shapes
    $net setNonDefaultRule $rule
    if { [kept_wire_shapes $net] != $shapes } {
      lappend changed [$net getName]
    }
  }
  if { $failed } {
    error $message
  }
  if { $changed != {} } {
    error "[llength $changed] nets under a non-default rule were routed again without it: [lrange $changed 0 9]"
  }
  puts "kept-wire route: the [llength $ruled] nets under a non-default rule kept their wiring, and the rule is back on them"
}
