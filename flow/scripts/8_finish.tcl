# Final database, DEF, netlist, scan chain report, GDS and picture
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# FINISH_INPUT names another routed database than the ECO stage's
read_design [expr { [info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$out/7_eco.odb" }] ss
set block [ord::get_db_block]
set scripts [file dirname [info script]]
global_connect

# Database and DEF before any extraction, which would drop the router's patches
write_db $out/8_final.odb
write_def $out/8_final.def

# Netlist without taps and filler
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0 } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/8_final.v

# Scan chains as routed
# The level's own chains are traced through its flops, and a chain of a
# hardened block through that block's own report.
source $level_dir/scan.tcl
read_sdc $::env(SDC_FILE)
set clock_of [dict create]
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -rise_clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set block_chains [dict create]
set chains {}
foreach index [concat $scan_core_ports $scan_ring_port] {
  lappend chains [list $index {}]
}
if { [info exists ::env(BLOCK_CHAINS)] } {
  foreach block_master $block_masters {
    dict set block_chains $block_master [read_chain_report $::env(BLOCK_CHAINS)]
  }
  # Ports that pass a block's chain through, where the RTL connects them
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [lsearch -exact [concat $scan_core_ports $scan_ring_port] $index] < 0 } {
      set net [$bterm getNet]
      if { $net != "NULL" && [llength [scan_next $net 0]] > 0 } {
        lappend chains [list $index {}]
      }
    }
  }
  set chains [lsort -integer -index 0 $chains]
}
set flop_clocks $clock_of
set traced [write_chain_report $reports/8_final_chains.json $out/8_final.v $chains $block_chains]
set channel [open $reports/8_final_chains.txt w]
foreach item $traced {
  lassign $item index clock flops parities parity
  # The level's own flops must all be on the chain's clock
  set clocks {}
  foreach flop $flops {
    if { [dict exists $clock_of $flop] } {
      lappend clocks [dict get $clock_of $flop]
    } elseif { ![string match */* $flop] } {
      lappend clocks none
    }
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] > 1 || ($clocks != {} && $clocks != [list $clock]) } {
    error "chain $index mixes clocks {$clocks}"
  }
  puts $channel [format "scan_in\[%d\]  %-8s  %4d flops  %s" $index $clock [llength $flops] \
    [expr { $parity ? "inverted" : "true" }]]
}
close $channel
file copy -force $reports/8_final_chains.json $out/scan_chains.json
puts [exec cat $reports/8_final_chains.txt]

# GDS
# The fakeram and fakeregfile macros have no layout, and stay empty cells. A
# hardened block takes its own GDS.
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
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if { [info exists ::env(BLOCK_GDS)] } {
  lappend cell_gds {*}$::env(BLOCK_GDS)
}
exec $::env(PYTHON_EXE) $scripts/stream_gds.py $out/8_final.def $out/8_final.gds \
  --top $design --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --cells {*}$cell_gds \
  --allow-empty {fake.*} >@ stdout 2>@ stderr

# Layout picture
exec $::env(PYTHON_EXE) $scripts/route_image.py $out/8_final.def $reports/8_final.png \
  --lef {*}$lefs >@ stdout 2>@ stderr

# Timing at SS and FF on extracted parasitics, one session each
foreach corner {ss ff} {
  exec env STAGE=8_final CORNER=$corner openroad -exit -no_init -threads [sta::thread_count] \
    $scripts/corner_report.tcl >@ stdout 2>@ stderr
}
