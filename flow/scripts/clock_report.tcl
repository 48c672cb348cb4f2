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

# Mean of the early and late clock tree paths of a block clock pin in its view
proc insertion { block_master clock_pin corner } {
  global abstract_dir
  set channel [open $abstract_dir/${block_master}_$corner.lib]
  set liberty [read $channel]
  close $channel
  set start [string first "pin(\"$clock_pin\")" $liberty]
  if { $start < 0 } {
    set start [string first "pin($clock_pin)" $liberty]
  }
  set end [string first "pin(" $liberty [expr { $start + 4 }]]
  set group [string range $liberty $start [expr { $end < 0 ? "end" : $end - 1 }]]
  set times {}
  foreach kind {min max} {
    if { [regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind] $group -> time] } {
      lappend times $time
    }
  }
  if { $start < 0 || [llength $times] != 2 } {
    error "no clock tree path for $clock_pin in $abstract_dir/${block_master}_$corner.lib"
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

set channel [open $::env(OUT_FILE) w]
puts $channel [format "%-8s %-22s %6s %8s %8s %8s %8s" clock group count mean min max "to mean"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  set all {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![string match SDFH* [get_property $cell ref_name]] } {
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
  foreach name [lsort [dict keys $groups]] {
    set times [dict get $groups $name]
    if { [llength $times] < 5 } {
      continue
    }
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
    set registers [expr { $arrival + [insertion fgdmx_port $clock_name $corner] }]
    puts $channel [format "%-8s %-22s %6s %8.1f %8s %8s %+8.1f   pin %.1f" $clock_name "$inst registers" "" \
      $registers "" "" [expr { $registers - $mean }] $arrival]
  }
}
close $channel
puts [exec cat $::env(OUT_FILE)]
