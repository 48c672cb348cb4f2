# Mean of the early and late clock tree paths of a block clock pin in its view
proc block_insertion { block_master clock_pin corner } {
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
