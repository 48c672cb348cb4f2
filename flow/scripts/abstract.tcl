# Abstract of the placed partition at one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set abstract $out/abstract
read_design $out/4_place.odb $corner
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The model carries the block's own clock insertion, not a source latency
set_clock_latency -source 0 [all_clocks]
set liberty $abstract/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Clock tree paths of the placed block
# Its clocks are still ideal and the arcs were timed so, but the tree paths come
# from the unbuffered nets (several ns behind the root gate), which the top would
# take off every arc. Zero them until the block has its own tree.
set channel [open $liberty]
set text [read $channel]
close $channel
set count [regsub -all {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
  $text {\10.00000\30.00000\4} text]
if { $count == 0 } {
  error "no clock tree paths found in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "zeroed $count clock tree paths in $liberty"

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
