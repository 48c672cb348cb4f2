# Timing of one stage's database at one corner, in a session of its own
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)
read_design $out/$stage.odb $corner

# Parasitics: extracted once routed, else estimated
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # Annotated through a SPEF file: extract_parasitics alone left the nets
  # without parasitics in this session.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [file dirname $::env(BUILD_DIR)/x] ${stage}_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer [clock_wire_layer]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The clock nets take the clock wire estimate only once the clocks are known
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if { !$routed } {
  estimate_parasitics -placement
}

set report $reports/${stage}_$corner.txt
set channel [open $report w]
puts $channel "stage $stage, corner $corner, parasitics $parasitics"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Register insertion delay and spread, without the clock gate and the SRAMs,
# which report_clock_skew and report_clock_latency count in
sta::worst_slack_cmd max
set channel [open $report a]
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  set arrivals [lsort -real $arrivals]
  puts $channel [format "register_latency %s (late): %d flops, min %.1f, mean %.1f, max %.1f, spread %.1f ps" \
    $clock [llength $arrivals] [lindex $arrivals 0] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
    [lindex $arrivals end] [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
}
close $channel

report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -n 7 $report]
