# Clock trim on extracted parasitics, sourced by 7_eco_swap.tcl at the top
# The balance step places the partitions' clock pins on the placement
# estimate, which misses single long clock nets by 15 to 48 ps once they are
# routed (run 08 at SS: u_port0/core_clk 28.7 ps late, u_port3/ring_clk 48.3
# ps early). Routing cannot be redone here, but an early group can be made
# later without a wire change: its own clock buffers go from LVT to RVT, 7 to
# 11 ps a buffer at SS. A group is the registers of one top module or the
# registers behind one partition clock pin (the pin plus its view's insertion
# delay). A group earlier than the top's register mean by more than the
# tolerance gets the highest buffers that clock it alone swapped, a level at
# a time, while it stays short of the mean and timing keeps its floors.

set trim_tolerance 6.0
set trim_clock_slew 52.0
set trim_levels 6

proc trim_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

source [file join [file dirname [info script]] block_insertion.tcl]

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
      set group [lindex [split [$inst getName] .] 0]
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

proc trim_group_arrival { group } {
  global trim_sinks trim_clock_pins
  set times {}
  foreach sink [dict get $trim_sinks $group] {
    lassign $sink kind name
    if { $kind == "block" } {
      set clock_name [lindex [split $group /] end]
      set inst [[ord::get_db_block] findInst $name]
      lappend times [expr { [trim_arrival [get_pins $name/$clock_name]] \
        + [block_insertion [[$inst getMaster] getName] $clock_name ss] }]
    } elseif { [dict exists $trim_clock_pins $name] } {
      lappend times [trim_arrival [dict get $trim_clock_pins $name]]
    }
  }
  if { $times == {} } {
    return {}
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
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

proc trim_mean { } {
  global trim_clock_pins
  set times {}
  dict for {name pin} $trim_clock_pins {
    lappend times [trim_arrival $pin]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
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

set trim_report $reports/7_eco_clock_trim.txt
set trim_channel [open $trim_report w]
fconfigure $trim_channel -buffering line
set trim_setup_floor [expr { min([setup_wns], 5.0) }]
set trim_hold_floor [expr { min([hold_wns], 3.0) }]
set trim_slew_count [llength [slew_pins]]
puts $trim_channel [format "floors: setup %.1f ps, hold %.1f ps; tolerance %.1f ps; clock slew at TT %.1f ps; %d pins over the slew limit" \
  $trim_setup_floor $trim_hold_floor $trim_tolerance $trim_clock_slew $trim_slew_count]
set trim_swaps 0

# One group, raised a level of its own buffers at a time; returns the count
# of buffers swapped. Procedures keep the SDC, which is read again after each
# change, from overwriting the loop's variables.
proc trim_group { group } {
  global trim_sinks trim_groups_of trim_children trim_channel trim_tolerance trim_levels \
    trim_setup_floor trim_hold_floor trim_clock_slew trim_slew_count
  setup_wns
  set arrival [trim_group_arrival $group]
  if { $arrival == {} } {
    return 0
  }
  set before [expr { $arrival - [trim_mean] }]
  if { $before >= -$trim_tolerance } {
    puts $trim_channel [format "  %-22s %+6.1f ps, left alone" $group $before]
    return 0
  }

  # Highest buffers that clock this group alone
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

  set offset $before
  set level 0
  set swapped {}
  set why "no buffer of its own"
  set frontier [trim_expand $frontier]
  while { $frontier != {} && $level < $trim_levels && $offset < -$trim_tolerance } {
    set changed {}
    foreach inst $frontier {
      set master [twin $inst R]
      if { $master != {} } {
        lappend changed [list $inst [$inst getMaster]]
        $inst swapMaster $master
      }
    }
    # The port budgets count from the top's mean clock arrival, which the SDC
    # finds as it is read, so it is read again after every change (run 08:
    # setup 10.2 ps on the old reference, 2.0 ps on the new).
    read_constraints
    set setup [setup_wns]
    set hold [hold_wns]
    set new_offset [expr { [trim_group_arrival $group] - [trim_mean] }]
    set slew [trim_group_slew $group]
    set slew_count [llength [slew_pins]]
    if { $changed == {} || $setup < $trim_setup_floor || $hold < $trim_hold_floor \
           || $slew > $trim_clock_slew || $slew_count > $trim_slew_count || $new_offset > $trim_tolerance } {
      foreach change $changed {
        lassign $change inst master
        $inst swapMaster $master
      }
      read_constraints
      set why [format "level %d undone (%+.1f ps, setup %.1f, hold %.1f, clock slew %.1f, %d pins over the slew limit)" \
        [expr { $level + 1 }] $new_offset $setup $hold $slew $slew_count]
      break
    }
    set offset $new_offset
    incr level
    foreach change $changed {
      lappend swapped [[lindex $change 0] getName]
    }
    if { [llength $changed] <= 4 } {
      puts $trim_channel [format "    level %d: %s, %+.1f ps" $level \
        [join [lmap change $changed {[lindex $change 0] getName}] " "] $offset]
    }
    set why [format "setup %.1f, hold %.1f, clock slew %.1f" $setup $hold $slew]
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
    set frontier [trim_expand $next]
  }
  puts $trim_channel [format "  %-22s %+6.1f ps to %+6.1f ps, %d levels, %d buffers to RVT (%s)" \
    $group $before $offset $level [llength $swapped] $why]
  return [llength $swapped]
}

proc trim_clock { clock_name } {
  global trim_groups_of trim_children trim_sinks trim_clock_pins trim_channel block
  set trim_groups_of [dict create]
  set trim_children [dict create]
  set trim_sinks [dict create]
  set clock [get_clocks $clock_name]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      trim_walk [$bterm getNet] $clock_name
    }
  }

  # The top's own scan registers set the mean
  set trim_clock_pins [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict set trim_clock_pins [$inst getName] $pin
    }
  }
  if { [dict size $trim_clock_pins] == 0 } {
    error "clock trim: no top register on $clock_name"
  }
  setup_wns
  puts $trim_channel [format "%s: top registers' mean %.1f ps at SS" $clock_name [trim_mean]]

  set swaps 0
  foreach group [lsort [dict keys $trim_sinks]] {
    if { [llength [dict get $trim_sinks $group]] >= 5 || [string match */* $group] } {
      incr swaps [trim_group $group]
    }
  }
  return $swaps
}

foreach trim_clock_name [lmap clock [all_clocks] {get_name $clock}] {
  incr trim_swaps [trim_clock $trim_clock_name]
}
puts $trim_channel [format "clock trim: %d buffers swapped; setup %.1f ps, hold %.1f ps" \
  $trim_swaps [setup_wns] [hold_wns]]
close $trim_channel
puts [exec cat $trim_report]
