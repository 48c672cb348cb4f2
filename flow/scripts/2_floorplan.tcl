# Floorplan: netlist in, outline, macros, pins and taps out
source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing ss
read_verilog $out/synth/1_2_yosys.v
link_design $design
read_constraints

source $level_dir/floorplan.tcl

# Tie cells
# One tie cell per load, so that placement spreads them.
foreach tie [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
  set lib_cell [lindex [get_lib_cells */[lindex [split $tie /] 0]] 0]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/$tie
}

write_utilization 2_floorplan

# Expected placed utilization
# The synthesized cell area grows by about 12% with scan and by 15% with repair
# and the clock tree; taps are already in.
set channel [open $reports/2_floorplan_util.txt a]
set util [split [exec cat $reports/2_floorplan_util.txt] \n]
foreach line $util {
  lassign $line key value
  set figure($key) $value
}
set expected [expr { $figure(std_cell_area_um2) * 1.12 * 1.15 + $figure(tap_area_um2) }]
puts $channel [format "expected_placed_um2   %.1f" $expected]
puts $channel [format "expected_util_pct     %.1f" [expr { 100.0 * $expected / $figure(row_area_um2) }]]
close $channel
puts [exec tail -n 2 $reports/2_floorplan_util.txt]

write_db $out/2_floorplan.odb
