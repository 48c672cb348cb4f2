# Clock trim on extracted parasitics, sourced by 7_eco_swap.tcl at the top
# The balance step places the partitions' clock pins and the top's trees on
# the placement estimate, which misses by 15 to 48 ps once routed. Routing
# cannot be redone here, but a group can be made later without a wire change:
# its own clock buffers go from LVT to RVT, 7 to 11 ps a buffer at SS. A
# group is the registers of one top module or the registers behind one
# partition clock pin.
#
# The trim aims at the register pairs between the levels, which the skew
# check judges, not at a mean. Run 11's trim moved u_pacer 11 ps towards the
# top's mean, and its grant registers, whose leaf is 16 ps after the pacer's
# mean, then sat 35 to 41 ps after the partitions' grant registers. The pairs
# and their skews at SS and FF come from the skew check's own flat run of
# both netlists (port_skew.tcl) on this session's extraction and the
# partition's; a swap then moves each pair by the change in the clock arrival
# at its two ends, which this session sees (the late arrival for SS, the
# early one for FF, whose late arrival differs only by the derate). A level of
# a group's own buffers is swapped where that lowers the worst pair, while
# timing keeps its floors, until every pair is inside the goal.

set trim_goal 30.0
set trim_clock_slew 52.0
set trim_levels 6

# Tree below a net: every buffer's groups and its buffer children
# Registers are grouped by their top module, partition pins by instance;
# clock gates pass their group through, and anything else (an SRAM, a
# lockup latch) counts as a group of its own.
proc trim_walk { net clock_name } {
  global trim_groups_of trim_children trim_sinks block_masters
  set groups {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $block_masters $master] >= 0 } {
      set group "[$inst getName]/$clock_name"
      dict lappend trim_sinks $group [list block [$inst getName]]
    } elseif { [string match SDFH* $master] } {
      set group [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
      dict lappend trim_sinks $group [list register [$inst getName]]
    } elseif { [string match BUF* $master] || [string match ICG* $master] } {
      set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
      set below {}
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set below [trim_walk [$output getNet] $clock_name]
      }
      dict set trim_groups_of $inst $below
      set group [expr { [llength $below] == 1 ? [lindex $below 0] : "shared" }]
      dict lappend trim_children $net $inst
    } else {
      set group "other:[$inst getName]"
    }
    if { [lsearch -exact $groups $group] < 0 } {
      lappend groups $group
    }
  }
  return [lsort $groups]
}

# Worst clock slew at TT on the group's register clock pins. A partition's
# clock pin is held to its Liberty limit instead, through the count of pins
# over their limits (run 09: u_port3/core_clk, fed over 100 um with no tap,
# read 142 ps after one swap, where the 52 ps of a register pin had undone it).
proc trim_group_slew { group } {
  global trim_sinks trim_clock_pins
  set scene [sta::find_scene tt]
  set worst 0.0
  foreach sink [dict get $trim_sinks $group] {
    lassign $sink kind name
    if { $kind == "block" } {
      set pins {}
    } elseif { [dict exists $trim_clock_pins $name] } {
      set pins [dict get $trim_clock_pins $name]
    } else {
      set pins {}
    }
    foreach pin $pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr { [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]] * 1e12 }]
          set worst [expr { max($worst, $slew) }]
        }
      }
    }
  }
  return $worst
}

# Clock gates in a frontier give way to the buffers below them
proc trim_expand { frontier } {
  global trim_children trim_groups_of
  set buffers {}
  while { $frontier != {} } {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" && [dict exists $trim_children $net] } {
      lappend frontier {*}[dict get $trim_children $net]
    }
  }
  return $buffers
}

# Late rising clock arrival at SS (max) and early at FF (min), in ps
proc trim_arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach min_max {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if { $path == "NULL" || $path == "" } {
      error "clock trim: no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

# Flat run of the skew check on this session's netlist and extraction; returns
# a dict of "launch capture" to {clock group_of_launch group_of_capture SS FF}
proc trim_flat_pairs { tag } {
  global out reports spef abstract_dir
  set work $out/trim_$tag
  file delete -force $work
  file mkdir $work
  write_verilog $work/top.v
  foreach corner {SS FF} {
    file link -symbolic $work/port_$corner.spef \
      [file normalize $abstract_dir/fgdmx_port_[string tolower $corner].spef]
  }
  set script [file join [file dirname [info script]] .. check port_skew.tcl]
  set runs {}
  foreach corner {SS FF} {
    lappend runs [format "env FLAT_TOP_NETLIST=%s FLAT_PORT_NETLIST=%s FLAT_TOP_SPEF=%s FLAT_PORT_SPEF=%s \
      FLAT_MODE=func FLAT_CORNER=%s FLAT_REPORT=%s FLAT_PAIRS=%s FLAT_THREADS=2 FLAT_SDC=%s \
      FLAT_LIB_DIR=%s timeout 1200 sta -no_init -no_splash -exit %s >%s 2>&1" \
      $work/top.v [file dirname $abstract_dir]/8_final.v $spef $work/port_CORNER.spef $corner \
      $reports/7_eco_clock_trim_${tag}_$corner.rpt $work/$corner.pairs $::env(SDC_FILE) \
      $::env(PLATFORM_DIR)/lib/NLDM $script $work/$corner.log]
  }
  exec bash -c "[join $runs { & }] & wait"
  set pairs [dict create]
  foreach corner {SS FF} {
    set channel [open $work/$corner.log]
    set log [read $channel]
    close $channel
    if { ![regexp -line {^RESULT } $log] || [regexp -line {^(Error|FLAT ERROR)} $log] } {
      error "clock trim: the flat skew run at $corner failed, see $work/$corner.log"
    }
    set channel [open $work/$corner.pairs]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line launch capture clock skew
      dict lappend pairs "$launch $capture" $skew
      if { $corner == "SS" } {
        dict set pair_clock "$launch $capture" $clock
      }
    }
    close $channel
  }
  set result [dict create]
  dict for {key skews} $pairs {
    if { [llength $skews] != 2 } {
      error "clock trim: pair $key is not in both corners' runs"
    }
    lassign $key launch capture
    set clock [dict get $pair_clock $key]
    dict set result $key [list $clock [trim_end_group $launch $clock] [trim_end_group $capture $clock] {*}$skews]
  }
  if { [dict size $result] == 0 } {
    error "clock trim: the flat skew run found no pair between the levels"
  }
  return $result
}

# A pair's end: a partition register counts as its copy's clock pin
proc trim_end_group { name clock } {
  if { [regexp {^(u_port[0-9]+)/} $name -> copy] } {
    return $copy/$clock
  }
  return [lindex [split [lindex [split $name /] 0] .] 0]
}
proc trim_end_pin { name clock } {
  if { [regexp {^(u_port[0-9]+)/} $name -> copy] } {
    set name $copy/$clock
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    error "clock trim: no pin $name in the top"
  }
  return $pin
}

# Arrivals at the pairs' ends when the flat run read them. A tried level
# that was undone leaves the timer stale, so it is brought up to date first.
proc trim_base_arrivals { } {
  global trim_end_pins
  setup_wns
  set base [dict create]
  dict for {name pin} $trim_end_pins {
    dict set base $name [trim_arrivals $pin]
  }
  return $base
}

# Pair skews now, from the flat run's and the change of arrival at each end
proc trim_skews { } {
  global trim_pairs trim_end_pins trim_base
  # Arrivals are read from the timer as it stands: bring it up to date
  setup_wns
  set now [dict create]
  dict for {name pin} $trim_end_pins {
    lassign [trim_arrivals $pin] late early
    lassign [dict get $trim_base $name] base_late base_early
    dict set now $name [list [expr { $late - $base_late }] [expr { $early - $base_early }]]
  }
  set skews [dict create]
  dict for {key pair} $trim_pairs {
    lassign $pair clock launch_group capture_group ss ff
    lassign $key launch capture
    lassign [dict get $now "$launch $clock"] launch_ss launch_ff
    lassign [dict get $now "$capture $clock"] capture_ss capture_ff
    dict set skews $key [list [expr { $ss + $capture_ss - $launch_ss }] [expr { $ff + $capture_ff - $launch_ff }]]
  }
  return $skews
}
proc trim_worst { skews } {
  set worst 0.0
  dict for {key pair} $skews {
    foreach skew $pair {
      set worst [expr { max($worst, abs($skew)) }]
    }
  }
  return $worst
}

# Sum over pairs and corners of the skew beyond the goal. A pair that no
# group can mend (u_port3's pin has no buffer of its own) keeps the worst
# where it is, so the search is led by the excess and only kept from
# raising the worst.
proc trim_excess { skews } {
  global trim_goal
  set excess 0.0
  dict for {key pair} $skews {
    foreach skew $pair {
      set excess [expr { $excess + max(0.0, abs($skew) - $trim_goal) }]
    }
  }
  return $excess
}

# Groups whose delay would bring a pair beyond the goal back: the capture's
# where the capture is too early, the launch's where it is too late
proc trim_candidates { skews } {
  global trim_pairs trim_goal
  set groups {}
  dict for {key pair} $skews {
    lassign [dict get $trim_pairs $key] clock launch_group capture_group
    foreach skew $pair {
      if { $skew < -$trim_goal } {
        lappend groups $capture_group
      } elseif { $skew > $trim_goal } {
        lappend groups $launch_group
      }
    }
  }
  return [lsort -unique $groups]
}

# Highest buffers that clock a group alone
proc trim_frontier { group } {
  global trim_groups_of
  set frontier {}
  dict for {inst groups} $trim_groups_of {
    if { $groups != [list $group] } {
      continue
    }
    set driver [[[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]] getNet] getFirstOutput]
    set parent [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
    if { $parent == "NULL" || ![dict exists $trim_groups_of $parent] \
           || [dict get $trim_groups_of $parent] != [list $group] } {
      lappend frontier $inst
    }
  }
  return [trim_expand $frontier]
}
proc trim_next_level { group frontier } {
  global trim_children trim_groups_of
  set next {}
  foreach inst $frontier {
    set net [[$inst findITerm Y] getNet]
    if { [dict exists $trim_children $net] } {
      foreach child [dict get $trim_children $net] {
        if { [dict get $trim_groups_of $child] == [list $group] } {
          lappend next $child
        }
      }
    }
  }
  return [trim_expand $next]
}
proc trim_swap { frontier } {
  set changed {}
  foreach inst $frontier {
    set master [twin $inst R]
    if { $master != {} } {
      lappend changed [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
  }
  return $changed
}
proc trim_undo { changed } {
  foreach change $changed {
    lassign $change inst master
    $inst swapMaster $master
  }
}

proc trim_table { skews } {
  global trim_pairs trim_goal
  set directions [dict create]
  dict for {key pair} $skews {
    lassign [dict get $trim_pairs $key] clock launch_group capture_group
    dict lappend directions "$launch_group -> $capture_group ($clock)" $pair
  }
  set lines {}
  foreach direction [lsort -dictionary [dict keys $directions]] {
    set pairs [dict get $directions $direction]
    set ss [lmap pair $pairs {lindex $pair 0}]
    set ff [lmap pair $pairs {lindex $pair 1}]
    set over [llength [lmap pair $pairs {expr { abs([lindex $pair 0]) > $trim_goal || abs([lindex $pair 1]) > $trim_goal ? 1 : [continue] }}]]
    lappend lines [format "  %-40s %4d pairs  SS %+6.1f to %+6.1f  FF %+6.1f to %+6.1f  %d beyond the goal" \
      $direction [llength $pairs] [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
      [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff] $over]
  }
  return [join $lines \n]
}

set trim_report $reports/7_eco_clock_trim.txt
set trim_channel [open $trim_report w]
fconfigure $trim_channel -buffering line
# The trim may take setup up to 5 ps under what it found. Nothing after it
# moves a clock, so the skew it leaves is the layout's, while the ECO round
# after it repairs setup by sizing wherever setup is negative, and the last
# flavour swap works to 3 ps over sign-off's uncertainty. A delayed group
# moves the mean clock arrival, from which every port budget counts: in run
# 18 one level of u_merge2 took the paths from client0_ready from -0.3 to
# -1.8 ps, so the trim undid it and left 55 ps between u_port2 and u_merge2.
# Hold may go down to 0 ps, or stay as found if lower: the ECO round after
# the trim inserts hold buffers to its margin of 9 ps. A delayed capture
# group loses hold on the very pairs it mends (a trial on run 18's top undid
# a third level of u_merge2 at +1.5 ps, against a floor of 3 ps).
set trim_setup_spend 5.0
set trim_setup_floor [expr { min([setup_wns], 5.0) - $trim_setup_spend }]
set trim_hold_floor [expr { min([hold_wns], 0.0) }]
set trim_slew_count [llength [slew_pins]]
puts $trim_channel [format "floors: setup %.1f ps, hold %.1f ps; goal +-%.1f ps; clock slew at TT %.1f ps; %d pins over the slew limit" \
  $trim_setup_floor $trim_hold_floor $trim_goal $trim_clock_slew $trim_slew_count]

# Groups and their own buffers, by clock
set trim_groups_of [dict create]
set trim_children [dict create]
set trim_sinks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      trim_walk [$bterm getNet] [get_name $clock]
    }
  }
}

# The top's own registers, for the clock slew of a group
set trim_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set trim_clock_pins [$inst getName] $pin
  }
}

# Pairs, their ends and the arrivals the skews were read at
set trim_pairs [trim_flat_pairs before]
set trim_end_pins [dict create]
dict for {key pair} $trim_pairs {
  set clock [lindex $pair 0]
  foreach name $key {
    dict set trim_end_pins "$name $clock" [trim_end_pin $name $clock]
  }
}
set trim_base [trim_base_arrivals]
set skews [trim_skews]
set worst [trim_worst $skews]
set excess [trim_excess $skews]
puts $trim_channel [format "before: %d pairs, worst %.1f ps (SS and FF), %.1f ps beyond the goal in all" \
  [dict size $trim_pairs] $worst $excess]
puts $trim_channel [trim_table $skews]

set trim_frontiers [dict create]
set trim_done [dict create]
set trim_swaps 0
while { $excess > 0.0 } {
  set best {}
  set best_excess [expr { $excess - 0.1 }]
  foreach group [trim_candidates $skews] {
    if { [dict exists $trim_done $group] } {
      continue
    }
    if { ![dict exists $trim_frontiers $group] } {
      dict set trim_frontiers $group [list 0 [trim_frontier $group]]
    }
    lassign [dict get $trim_frontiers $group] level frontier
    if { $frontier == {} || $level >= $trim_levels } {
      dict set trim_done $group [expr { $level == 0 ? "no buffer of its own" : "no level left" }]
      continue
    }
    set changed [trim_swap $frontier]
    set trial [trim_skews]
    trim_undo $changed
    puts $trim_channel [format "    try %-22s level %d, %d buffers: worst %.1f ps, %.1f ps beyond the goal" \
      $group [expr { $level + 1 }] [llength $changed] [trim_worst $trial] [trim_excess $trial]]
    if { $changed != {} && [trim_excess $trial] < $best_excess && [trim_worst $trial] <= $worst } {
      set best $group
      set best_excess [trim_excess $trial]
    }
  }
  if { $best == {} } {
    break
  }

  # The port budgets count from the top's mean clock arrival, which the SDC
  # finds as it is read, so it is read again after the change (run 08: setup
  # 10.2 ps on the old reference, 2.0 ps on the new).
  lassign [dict get $trim_frontiers $best] level frontier
  set changed [trim_swap $frontier]
  read_constraints
  set setup [setup_wns]
  set hold [hold_wns]
  set slew [trim_group_slew $best]
  set slew_count [llength [slew_pins]]
  if { $setup < $trim_setup_floor || $hold < $trim_hold_floor || $slew > $trim_clock_slew \
         || $slew_count > $trim_slew_count } {
    trim_undo $changed
    read_constraints
    dict set trim_done $best [format "level %d undone (setup %.1f, hold %.1f, clock slew %.1f, %d pins over the slew limit)" \
      [expr { $level + 1 }] $setup $hold $slew $slew_count]
    puts $trim_channel "  $best: [dict get $trim_done $best]"
    continue
  }
  incr level
  incr trim_swaps [llength $changed]
  dict set trim_frontiers $best [list $level [trim_next_level $best $frontier]]
  set skews [trim_skews]
  set worst [trim_worst $skews]
  set excess [trim_excess $skews]
  puts $trim_channel [format "  %-22s level %d, %d buffers to RVT: worst pair %.1f ps, %.1f ps beyond the goal; setup %.1f, hold %.1f, clock slew %.1f" \
    $best $level [llength $changed] $worst $excess $setup $hold $slew]
}
dict for {group why} $trim_done {
  puts $trim_channel "  $group left: $why"
}
puts $trim_channel [format "predicted: worst %.1f ps, %.1f ps beyond the goal" $worst $excess]
puts $trim_channel [trim_table $skews]

# The flat run again on the trimmed netlist
if { $trim_swaps > 0 } {
  set trim_pairs [trim_flat_pairs after]
  set trim_base [trim_base_arrivals]
  set skews [trim_skews]
  puts $trim_channel [format "after, flat run: worst %.1f ps" [trim_worst $skews]]
  puts $trim_channel [trim_table $skews]
}
puts $trim_channel [format "clock trim: %d buffers swapped; setup %.1f ps, hold %.1f ps" \
  $trim_swaps [setup_wns] [hold_wns]]
close $trim_channel
puts [exec cat $trim_report]
