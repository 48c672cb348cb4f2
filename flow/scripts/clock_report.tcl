# Clock arrival at the top's register groups and at each partition's registers,
# on signoff's extracted parasitics, one corner a session
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_design $out/8_final.odb $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
sta::worst_slack_cmd max

proc late_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

source [file join [file dirname [info script]] block_insertion.tcl]

# The SRAMs' and partitions' clock pins are listed as registers too
set other_sinks [concat $macro_masters $block_masters]
set channel [open $::env(OUT_FILE) w]
puts $channel [format "%-8s %-22s %6s %8s %8s %8s %8s" clock group count mean min max "to mean"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  set all {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] in $other_sinks } {
      continue
    }
    set time [late_arrival $pin]
    lappend all $time
    dict lappend groups [lindex [split [get_full_name $cell] .] 0] $time
  }
  if { $all == {} } {
    error "no registers on $clock_name"
  }
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  puts $channel [format "%-8s %-22s %6d %8.1f %8.1f %8.1f %8s" $clock_name "top, all" [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] ""]
  # Groups of fewer than five registers, such as the reset synchronizers, go together
  set small {}
  foreach name [lsort [dict keys $groups]] {
    set times [dict get $groups $name]
    if { [llength $times] < 5 } {
      lappend small {*}$times
      dict unset groups $name
    }
  }
  if { $small != {} } {
    dict set groups "others" $small
  }
  foreach name [dict keys $groups] {
    set times [dict get $groups $name]
    set group_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $channel [format "%-8s %-22s %6d %8.1f %8.1f %8.1f %+8.1f" $clock_name "top, $name" [llength $times] \
      $group_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr { $group_mean - $mean }]]
  }
  set blocks {}
  foreach cell [get_cells -filter "ref_name == fgdmx_port"] {
    lappend blocks [get_full_name $cell]
  }
  foreach inst [lsort $blocks] {
    set pin [get_pins $inst/$clock_name]
    set arrival [late_arrival $pin]
    set registers [expr { $arrival + [block_insertion fgdmx_port $clock_name $corner] }]
    puts $channel [format "%-8s %-22s %6s %8.1f %8s %8s %+8.1f   pin %.1f" $clock_name "$inst registers" "" \
      $registers "" "" [expr { $registers - $mean }] $arrival]
  }
}
close $channel
puts [exec cat $::env(OUT_FILE)]
