# Timing and electrical ECO on the routed database, against extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start [clock seconds]
# The routed database to repair, and the name of this session's report and
# parasitics: by default the route stage's database and 7_eco
set input [expr { [info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out/7_route.odb" }]
set eco_name [expr { [info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco" }]
read_db $input
read_corners {ss ff tt}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, one file for every corner
# The extraction runs in a session of its own. It rewrites every net's wiring
# in place and drops the router's patches, and a detailed route that then
# keeps the untouched nets stands on that damaged wiring (run 07's round on
# the top reached 577,195 markers in its first pass).
set extract_script [file join [file dirname [info script]] 7_eco_extract.tcl]
# The route that keeps the wires of untouched nets, read only where a round
# uses it (ECO_REROUTE touched or named)
set route_script [file join [file dirname [info script]] 7_eco_route.tcl]

proc extract { db spef } {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init -threads [ord::thread_count] \
    $::extract_script \
    >@ stdout 2>@ stderr
  foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
  }
  # The port budgets' reference register is picked again on these parasitics
  read_constraints
}

# Clock pins are held to 52 ps at TT, 8 ps under the specification's 60 ps,
# because the reroute after the round moves the clock wires too.
set clock_slew_target 52.0

proc clock_pin_slew { pin scene } {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]] * 1e12 }]
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}

# Clock pins of the flops. The SRAMs' clock pins (25 fF each) are left out,
# as in sign-off's clock slew check.
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins over the target at TT, worst first
proc slow_clock_pins { } {
  global clock_slew_target
  set scene [sta::find_scene tt]
  set slow {}
  foreach pin [register_clock_pins] {
    set slew [clock_pin_slew $pin $scene]
    if { $slew > $clock_slew_target } {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

proc measure { } {
  set figures [dict create]
  dict set figures setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set figures hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  set limit [sta::max_slew_check_limit]
  dict set figures slew_limit $limit
  dict set figures worst_slew [expr { $limit - [sta::max_slew_check_slack] }]
  set scene [sta::find_scene tt]
  set worst 0.0
  set worst_pin {}
  foreach pin [register_clock_pins] {
    set slew [clock_pin_slew $pin $scene]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set figures clock_slew $worst
  dict set figures clock_slew_pin $worst_pin
  dict set figures slow_clock_pins [llength [slow_clock_pins]]
  return $figures
}

proc misses { figures } {
  global hold_margin
  set misses {}
  if { [dict get $figures setup] < 0 } {
    lappend misses setup
  }
  if { [dict get $figures hold] < $hold_margin } {
    lappend misses hold
  }
  if { [dict get $figures slew_violations] > 0 || [dict get $figures cap_violations] > 0 } {
    lappend misses electrical
  }
  if { [dict get $figures slow_clock_pins] > 0 } {
    lappend misses clock_slew
  }
  return $misses
}

proc describe { label figures } {
  return [format "%s: setup %.1f ps, hold %.1f ps, slew %.1f ps (limit %.1f, %d pins over), %d pins over capacitance,\
    clock slew at TT %.1f ps at %s (%d pins over %.0f ps)" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures worst_slew] [dict get $figures slew_limit] \
    [dict get $figures slew_violations] [dict get $figures cap_violations] [dict get $figures clock_slew] \
    [dict get $figures clock_slew_pin] [dict get $figures slow_clock_pins] $::clock_slew_target]
}

# Load pins of wide nets that read near the slew limit on the extracted
# wiring, by net. repair_design judges slew on its own wire estimate and
# leaves such nets alone: in run 18 a scan-enable net of the partition with
# 69 loads read 59 ps at its driver and up to 322 ps at loads 20 um away.
proc slow_net_loads { fraction } {
  set scenes [list [sta::find_scene ss] [sta::find_scene tt] [sta::find_scene ff]]
  set limit [sta::max_slew_check_limit]
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] < 16 } {
      continue
    }
    set name [string map {\[ \\\[ \] \\\]} [$net getName]]
    set slow {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      set worst 0.0
      foreach scene $scenes {
        set worst [expr { max($worst, [clock_pin_slew $pin $scene]) }]
      }
      if { $worst > $fraction * $limit } {
        lappend slow $pin
      }
    }
    if { $slow != {} } {
      dict set found [$net getName] [list $name $slow]
    }
  }
  return $found
}

# Each such net gets a buffer at the centre of its slow loads, which then
# drives every load of the net within 8 um of that point.
proc split_slow_nets { fraction } {
  set count 0
  dict for {net_name item} [slow_net_loads $fraction] {
    lassign $item name slow
    set x 0.0
    set y 0.0
    foreach pin $slow {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set x [expr { $x / [llength $slow] }]
    set y [expr { $y / [llength $slow] }]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set near {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
      if { abs($px - $x) + abs($py - $y) <= 8 * $dbu } {
        lappend near $pin
      }
    }
    incr count
    insert_buffer -net [get_nets $name] -load_pins $near -buffer_cell [lindex [get_lib_cells BUFx12f_ASAP7_75t_R] 0] \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -buffer_name eco_slew_${::rounds}_$count -net_name eco_slew_net_${::rounds}_$count
    puts $::channel "  slew split $net_name: [llength $slow] loads near the limit, [llength $near] behind eco_slew_${::rounds}_$count"
  }
  return $count
}

# Pins of every routed net, to find the nets that a round reconnects
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0 } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wires { nets } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets named by the router's errors, or by a pin in them
proc nets_in_messages { block log } {
  set nets [dict create]
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if { ![regexp {(ERROR|WARNING) DRT-} $line] } {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {.,:;()'"}]
      set net [$block findNet $word]
      if { $net == "NULL" && [string match */* $word] } {
        set iterm [$block findITerm $word]
        if { $iterm != "NULL" } {
          set net [$iterm getNet]
        }
      }
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return [dict values $nets]
}

extract $input $out/${eco_name}_before.spef
set report $reports/$eco_name.txt
set channel [open $report w]
fconfigure $channel -buffering line
set figures [measure]
puts $channel [describe before $figures]
set max_rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0 }]
set rounds 0
set written 0

while { [misses $figures] != {} && $rounds < $max_rounds } {
  incr rounds
  set round_start [clock seconds]
  puts $channel "round $rounds for: [misses $figures]"

  # Cells and connections before the round
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins $block]
  global_route -start_incremental

  # Slew and capacitance
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin

  # Clock tree leaves
  # Each buffer that drives a slow clock pin goes up one drive at a time until
  # the pin meets the target or the largest buffer is reached.
  set ladder {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set sized [dict create]
  foreach item [slow_clock_pins] {
    set driver [[[sta::sta_to_db_pin [get_pins [lindex $item 0]]] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $sized [$inst getName]] } {
      continue
    }
    dict set sized [$inst getName] [[$inst getMaster] getName]
    set pin [get_pins [lindex $item 0]]
    while { [clock_pin_slew $pin [sta::find_scene tt]] > $clock_slew_target } {
      if { ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size tag] } {
        break
      }
      set step [lsearch -exact $ladder $size]
      if { $step < 0 || $step == [llength $ladder] - 1 } {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr { $step + 1 }]]_ASAP7_75t_$tag]
      sta::worst_slack_cmd max
    }
  }
  dict for {name master} $sized {
    puts $channel "  clock buffer $name: $master to [[[$block findInst $name] getMaster] getName]"
  }

  # Wide nets near the slew limit, where ECO_SLEW_SPLIT gives the fraction
  # of the limit that counts as near
  if { [info exists ::env(ECO_SLEW_SPLIT)] } {
    split_slow_nets $::env(ECO_SLEW_SPLIT)
  }

  # Setup, then hold
  if { [dict get $figures setup] < 0 } {
    repair_timing -setup -skip_last_gasp
  }
  # The full reroute below lost 2.4 ps of hold on the partition, so the
  # repair aims 3 ps over the margin and one round is enough.
  repair_timing -hold -hold_margin [expr { $::hold_margin + 3 }]

  # Legalize new and resized cells
  # Every other placed cell is locked meanwhile, so that neither its pins nor
  # its wires move. Taps, macros and fixed cells keep their own status.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      incr changed
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed, or whose cells moved or changed master, lose their wires
  set touched [dict create]
  set pins_after [net_pins $block]
  dict for {name pins} $pins_after {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $pins_after [$net getName]] } {
        dict set touched [$net getName] $net
      }
    }
  }
  destroy_wires [dict values $touched]
  puts $channel "round $rounds: $changed new or resized cells, [dict size $touched] nets routed again"

  global_route -end_incremental -allow_congestion
  # Filler goes in before the detailed route, as in the route stage. Placed
  # after it instead, the partition's round routed differently (run 15), and
  # the top built on that partition missed the skew check between the levels.
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect

  # Detailed route
  # ECO_REROUTE=touched keeps the wiring of every net that the round left
  # alone: the router's first pass routes only the nets without wires, and
  # its marker passes follow (7_eco_route.tcl, which says why the kept nets
  # lose their non-default rule for the route). That attempt fails where the
  # router stops, leaves markers or redraws a kept net under a rule. Then the nets
  # that its errors name lose their wires too, and then every net is routed
  # again in its old guides. The default, all, starts with that last attempt.
  # Only if every attempt fails does the routed database go on unchanged.
  set attempts {touched named all}
  set first [expr { [info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all" }]
  if { [lsearch -exact $attempts $first] < 0 } {
    error "ECO_REROUTE must be one of: $attempts"
  }
  set routed 0
  foreach attempt [lrange $attempts [lsearch -exact $attempts $first] end] {
    if { $attempt == "named" } {
      set named {}
      if { [file exists $reports/${eco_name}_route_$rounds.log] } {
        set named [nets_in_messages $block $reports/${eco_name}_route_$rounds.log]
      }
      if { $named == {} } {
        puts $channel "round $rounds: no net named in the router's messages"
        continue
      }
      destroy_wires $named
      puts $channel "round $rounds: [llength $named] nets named by the router lose their wires too"
    } elseif { $attempt == "all" } {
      set nets {}
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 } {
          lappend nets $net
        }
      }
      destroy_wires $nets
      puts $channel "round $rounds: every net loses its wires and is routed again in its guides"
    }
    set attempt_start [clock seconds]
    file delete $reports/${eco_name}_drc.rpt
    if { $attempt == "all" } {
      set failed [catch { tee -file $reports/${eco_name}_route_$rounds.log [list detailed_route \
        -output_drc $reports/${eco_name}_drc.rpt -droute_end_iter 20 -verbose 1] } message]
    } else {
      source $route_script
      set failed [catch { tee -file $reports/${eco_name}_route_$rounds.log [list route_kept_wires \
        $reports/${eco_name}_drc.rpt] } message]
    }
    if { !$failed && ![design_is_routed] } {
      set failed 1
      set message "nets left unrouted"
    }
    if { !$failed && $attempt != "all" && [drt::detailed_route_num_drvs] > 0 } {
      set failed 1
      set message "[drt::detailed_route_num_drvs] router markers left"
    }
    set minutes [expr { ([clock seconds] - $attempt_start) / 60.0 }]
    if { !$failed } {
      puts $channel [format "round %d: routed (%s nets) in %.1f min" $rounds $attempt $minutes]
      set routed 1
      break
    }
    puts $channel [format "round %d: the router stopped (%s nets) after %.1f min: %s" $rounds $attempt $minutes $message]
  }
  if { !$routed } {
    puts $channel "round $rounds: not routed, so this round's database is dropped"
    break
  }

  set markers 0
  set drc [open $reports/${eco_name}_drc.rpt]
  foreach line [split [read $drc] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr markers
    }
  }
  close $drc

  write_db $out/7_eco.odb
  set written 1
  extract $out/7_eco.odb $out/${eco_name}_after.spef
  set figures [measure]
  puts $channel [describe "after round $rounds" $figures]
  puts $channel [format "round %d: %d router markers, %.1f min" $rounds $markers \
    [expr { ([clock seconds] - $round_start) / 60.0 }]]
}

if { [misses $figures] != {} && $rounds == 0 } {
  puts $channel "no round run (ECO_ROUNDS is $max_rounds), still missing: [misses $figures]"
}
puts $channel [format "stage time %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
close $channel
puts [exec cat $report]

# Without a routed round the routed database goes on as it is
if { !$written } {
  file copy -force $input $out/7_eco.odb
}
