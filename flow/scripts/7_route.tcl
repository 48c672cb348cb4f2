# Global route, repair on its parasitics, fill and detailed route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $out/6_cts.odb
read_corners {ss ff}
source $platform/setRC.tcl
set_wire_rc -clock -layer [clock_wire_layer]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Layers and global-route adjustments of the level
source $level_dir/route.tcl

# Global route
# The write data of the slot store reaches both bank channels, and its Steiner
# trees first cross the banks, where M2 and M4 have no room. Five rounds left
# 504 overflow there; the rounds go on until none is left. What remains after
# 30 rounds is reported and handed to the detailed router.
pin_access
tee -file $reports/7_route_global.txt [list global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/7_route_congestion.rpt -verbose]

# Congestion map over the placement
set lefs [list $tech_lef]
foreach tag $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
foreach block_master $block_masters {
  lappend lefs $abstract_dir/$block_master.lef
}
write_def $out/7_route_global.def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] route_image.py] $out/7_route_global.def \
  $reports/7_route_congestion.png --lef {*}$lefs --congestion $reports/7_route_congestion.rpt >@ stdout 2>@ stderr

# Repair on global-route parasitics
# scan_en and test_mode are freed from their case analysis for the repair,
# which leaves a constant net alone: run 08's top came out of routing with
# 543 scan-enable pins up to 0.509 ns, where the scan stage had repaired them
# on the placement estimate only.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::hold_margin
global_route -start_incremental
detailed_placement
tee -append -file $reports/7_route_global.txt [list global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/7_route_congestion_repaired.rpt -verbose]
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas, where the technology LEF has rules (ASAP7's has none)
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer hasDefaultAntennaRule] } {
    incr antenna_rules
  }
}
if { $antenna_rules > 0 } {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "no antenna rules in the technology LEF: antenna repair skipped"
}

# Fill
# Filler goes in before detailed routing so that the router sees it. Decap
# cells are left out, because their M1 obstructions would crowd the pins beside
# them.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose -report_file $reports/7_route_check.txt
global_connect

# Detailed route
# Twenty rounds at most. On the partition the count of markers stood at 3 to
# 7 from the seventh round to the 64th, which took another 15 minutes.
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 20 -verbose 1

# Written ahead of the checks, so that a failed stage can still be inspected
write_db $out/7_route.odb
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

# Overflow and router markers
proc overflow_totals { report } {
  set totals {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if { [regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $line -> value] } {
      lappend totals $value
    }
  }
  close $channel
  if { $totals == {} } {
    error "no congestion total in $report"
  }
  return [list [lindex $totals 0] [lindex $totals end]]
}
set markers 0
set channel [open $reports/7_route_drc.rpt]
foreach line [split [read $channel] \n] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr markers
  }
}
close $channel
set channel [open $reports/7_route_summary.txt w]
lassign [overflow_totals $reports/7_route_global.txt] overflow repaired_overflow
puts $channel "global_route_overflow $overflow"
puts $channel "global_route_overflow_after_repair $repaired_overflow"
puts $channel "router_markers $markers"
close $channel
puts [exec cat $reports/7_route_summary.txt]

if { $markers > 0 } {
  puts "$markers router markers left, see $reports/7_route_drc.rpt"
}
