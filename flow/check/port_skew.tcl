# Clock skew on the paths between the top's registers and the partitions'
# Run by port_skew.sh, one corner a session, which reads the RESULT line.
#
# Limit: 35 ps either way. Each level counts its port budgets from the mean
# clock arrival at its own registers, and on a core_clk path between the levels
# the two shares fill the period but for the 35 ps setup uncertainty (grant_*:
# 700 ps outside the partition and 1,144.8 - 700 - 35 = 410 ps inside; word_*:
# 700 ps outside and 444.8 ps inside). Skew between the launching and the
# capturing register moves time from one share to the other, and neither share
# sets any aside for it, so it may take at most the uncertainty. The ring_clk
# budgets leave even less, because each end of a hop keeps 5.5 ns of the 10 ns,
# so the same limit holds there. Skew that delays the capture costs hold margin
# as well, which flat_timing.sh judges in full.
source [file join [file dirname [info script]] flat_design.tcl]

set limit 35.0
set report [setting FLAT_REPORT]
if {$clocks ne "propagated"} {
  puts "FLAT ERROR: skew needs propagated clocks"
  exit 1
}
worst_slack -max

# Late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}
proc region_of {name} {
  global copies
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { return $copy }
  }
  return top
}
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Registers by instance, and the clock source ports
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set sources [get_full_name $source] [get_name $clock] }
}

# Where each clock enters each copy: its first cells inside, and their arrival
set entry {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin direction] ne "input"} continue
    set clock ""
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $sources $name]} { set clock [dict get $sources $name] }
    }
    if {$clock eq ""} continue
    set times {}
    foreach load [get_fanout -from $pin -flat -levels 1] {
      if {[get_property $load direction] eq "input" && [region_of [get_full_name $load]] eq $copy} {
        set time [arrival $load]
        if {$time ne ""} { lappend times $time }
      }
    }
    if {![llength $times]} {
      puts "FLAT ERROR: $clock reaches no cell inside $copy"
      exit 1
    }
    dict set entry $copy $clock [tcl::mathfunc::min {*}$times]
  }
}

# Register pairs across each copy's pins, other than its clocks. Path ends at
# a macro or a clock gate are counted, not judged, and ports and tie cells are
# left out.
set pairs {}
set skipped 0
set others {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[dict exists $sources [get_full_name $start]]} { set launches {}; break }
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
      set inst [get_full_name $cell]
      if {[dict exists $clock_pin_of $inst]} {
        lappend launches [dict get $clock_pin_of $inst]
      } else {
        dict set others [get_full_name $start] 1
      }
    }
    if {![llength $launches]} continue
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set inst [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $clock_pin_of $inst]} {
        if {![get_property $end is_port]} { dict set others [get_full_name $end] 1 }
        continue
      }
      set capture [dict get $clock_pin_of $inst]
      foreach launch $launches {
        if {[region_of [get_full_name $launch]] eq [region_of [get_full_name $capture]]} continue
        set clock [clock_names $launch]
        if {$clock ne [clock_names $capture] || [llength $clock] != 1} {
          incr skipped
          continue
        }
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture $clock]
      }
    }
  }
}
if {![dict size $pairs]} {
  puts "FLAT ERROR: no register path between the levels"
  exit 1
}

# Skew of each pair, with each level's part of the insertion delay
proc parts {pin clock time} {
  global entry
  set region [region_of [get_full_name $pin]]
  if {$region eq "top"} { return [format "top %.1f" $time] }
  set outside [dict get $entry $region $clock]
  return [format "top %.1f + %s %.1f" $outside $region [expr {$time - $outside}]]
}
set channel [open $report w]
# Every pair with its skew, for the top's clock trim, when FLAT_PAIRS names a file
set pairs_channel ""
if {[info exists ::env(FLAT_PAIRS)] && $::env(FLAT_PAIRS) ne ""} {
  set pairs_channel [open $::env(FLAT_PAIRS) w]
}
puts $channel "mode $mode, corner $corner, $parasitics, skew limit +-$limit ps (capture less launch, late rising edges)"
puts $channel ""
puts $channel "Clock entry of each copy (top insertion to its first cells inside):"
dict for {copy clocks} $entry {
  dict for {clock time} $clocks { puts $channel [format "  %-8s %-9s %7.1f ps" $copy $clock $time] }
}
puts $channel ""
set groups {}
set over 0
set lowest inf
set highest -inf
dict for {key pair} $pairs {
  lassign $pair launch capture clock
  set launch_time [arrival $launch]
  set capture_time [arrival $capture]
  if {$launch_time eq "" || $capture_time eq ""} {
    puts "FLAT ERROR: no clock arrival at $key"
    exit 1
  }
  set skew [expr {$capture_time - $launch_time}]
  set lowest [expr {min($lowest, $skew)}]
  set highest [expr {max($highest, $skew)}]
  set group "[region_of [get_full_name $launch]] -> [region_of [get_full_name $capture]] ($clock)"
  set line [format "%+7.1f ps  %s at %.1f (%s)  ->  %s at %.1f (%s)" $skew \
    [get_full_name $launch] $launch_time [parts $launch $clock $launch_time] \
    [get_full_name $capture] $capture_time [parts $capture $clock $capture_time]]
  if {abs($skew) > $limit} {
    incr over
    if {$over <= 20} { puts $channel "OVER $line" }
  }
  dict lappend groups $group [list $skew $line]
  if {$pairs_channel ne ""} {
    puts $pairs_channel [format "%s %s %s %.2f" [get_full_name $launch] [get_full_name $capture] $clock $skew]
  }
}
if {$pairs_channel ne ""} { close $pairs_channel }
puts $channel ""
puts $channel "[dict size $others] path ends other than registers and ports were left out: [lrange [dict keys $others] 0 9]"
puts $channel "$skipped register pairs between different clocks were left out"
puts $channel ""
puts $channel "Paths by direction: count, skew range, and the pair at each end of the range"
foreach group [lsort -dictionary [dict keys $groups]] {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  set outside [llength [lmap entry $entries {expr {abs([lindex $entry 0]) > $limit ? 1 : [continue]}}]]
  puts $channel [format "%-34s %5d paths, %+7.1f to %+7.1f ps, %d over the limit" $group [llength $entries] \
    [lindex $entries 0 0] [lindex $entries end 0] $outside]
  puts $channel "    [lindex $entries 0 1]"
  puts $channel "    [lindex $entries end 1]"
}
close $channel
puts [exec cat $report]
puts [format "RESULT %s %d %+.1f %+.1f %d %d %.0f" $corner [dict size $pairs] $lowest $highest $over $skipped $limit]
