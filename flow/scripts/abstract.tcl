# Views of a routed level at one corner: Liberty and SPEF, with the LEF at SS.
# With MODE_SDC set, the session writes that mode's SDC as the routed netlist
# reads it instead.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set abstract $out/abstract
read_design $out/8_final.odb $corner
# Annotated through the SPEF file: extract_parasitics alone left the nets
# without parasitics in the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $abstract/${design}_$corner.spef
read_spef $abstract/${design}_$corner.spef
set ::clock_tree_built 1

if { [info exists ::env(MODE_SDC)] } {
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $abstract/[file tail $::env(MODE_SDC)]
  exit
}

# The arcs carry the level's own propagated tree, not a source latency
read_sdc $::env(ABSTRACT_SDC)
set_clock_latency -source 0 [all_clocks]

# Mean clock latency of the level's registers below its clock ports, for the
# level above: timed flat, the top's port budgets count from the mean over
# both levels' registers (setup.tcl, flat_offset). The latency depends on the
# transition at the clock port (run 18's top fed u_port3/core_clk at 200 ps
# at SS), so it is given at five: one line a clock with its name, its
# registers, and pairs of transition and mean latency, in ps.
set channel [open $abstract/${design}_$corner.clock_mean w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_ports [lmap source [get_property $clock sources] {get_full_name $source}]]
  set line [list $name]
  foreach transition {0 50 100 200 300} {
    set_input_transition $transition $ports
    lassign [::clock_arrival::measure $name] name pins means
    if { [dict size $means] != 1 } {
      error "no mean clock arrival of $name at $corner"
    }
    if { [llength $line] == 1 } {
      lappend line [dict size $pins]
    }
    lappend line $transition [format %.3f [sta::time_sta_ui [lindex [dict values $means] 0]]]
  }
  set_input_transition 0 $ports
  puts $channel $line
}
close $channel
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract/${design}_$corner.lib

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
