# Clock trees, then timing repair against the built trees
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $out/5_scan.odb
read_corners {ss ff}
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Root clock gates
# A gate named in the level's settings goes beside the core_clk pin, so that
# its gated tree and the free tree start from one point.
source $level_dir/clock.tcl
foreach name $root_gates {
  set gate [$block findInst $name]
  if { $gate == "NULL" } {
    error "no root clock gate $name"
  }
  # The row nearest the pin that no hard blockage covers
  lassign [center [[$block findBTerm core_clk] getBBox]] pin_x pin_y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr { min(max($pin_x, [$box xMin]), [$box xMax] - [[$gate getMaster] getWidth]) }]
    set y [$box yMin]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if { ![$blockage isSoft] && $x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax] } {
        set blocked 1
      }
    }
    set cost [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { !$blocked && ($best == {} || $cost < [lindex $best 0]) } {
      set best [list $cost $x $y]
    }
  }
  $gate setLocation [lindex $best 1] [lindex $best 2]
  $gate setPlacementStatus PLACED
}
if { $root_gates != {} } {
  detailed_placement
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the nets now, and go back on
# the register tree once it is built.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells * -filter "is_memory"]] {
  if { [sta::is_clock $pin] } {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName] $pin]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_clocks]"
if { $sram_clocks == {} } {
  error "no SRAM clock pin found"
}

# Trees
# Leaf clusters of at most 25 um: with the default the free tree's far leaves
# hung on long unbuffered wires and came 70 ps after the rest.
set buffers {}
foreach size {4 8 12} {
  lappend buffers BUFx${size}_ASAP7_75t_$primary_vt
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 25 -repair_clock_nets \
  -dont_use_dummy_load -buf_list $buffers -root_buf BUFx12_ASAP7_75t_$primary_vt

# SRAMs back on their own tree
# An SRAM clock pin loads 25 fF, as much as fifty flops, so each gets a buffer
# of its own, fed from the net one level above the nearest leaf of the tree it
# came from. The buffer then stands in for the leaf buffer, and the SRAM is
# clocked about when the registers are. Hanging the buffers higher up loads
# the trunk and the root gate, and made every register later.
proc tree_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDFH* [$master getName]] } {
        set is_leaf 1
      }
    }
    if { $is_leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $sram_clocks {
  lassign $item iterm root_name sta_pin
  set pin [center [$iterm getBBox]]
  set best {}
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr { abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1]) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $leaf $driver]
    }
  }
  if { $best == {} } {
    error "no leaf of $root_name for [[$iterm getInst] getName]"
  }
  lassign $best distance leaf driver
  set feed $leaf
  if { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_$primary_vt -load_pins $sta_pin \
    -location [list [expr { [lindex $pin 0] / double($dbu) }] [expr { [lindex $pin 1] / double($dbu) }]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "%s/%s on %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [expr { double($distance) / $dbu }]]
}

# Lone sinks
# The tree builder hangs a register far from every cluster straight on a trunk
# net (run 04: 153 ps of slew at a reset synchronizer in the top's head, 90 um
# from its driver). Such a register moves to the nearest leaf of its own tree
# whose driver lies within 40 um. Only where there is none does it get a
# buffer of its own beside it, which clocks it a buffer's delay late (run 08:
# two of the partition's word registers 76 ps after the mean at SS).
set lone_limit [expr { 40 * $dbu }]
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if { $up == "NULL" } {
      return $net
    }
    set net $up
  }
}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [center [$iterm getBBox]] x y
  lassign [center [[$driver getInst] getBBox]] driver_x driver_y
  set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
  if { $distance <= $lone_limit } {
    continue
  }
  set nearest {}
  foreach leaf [tree_leaves [tree_root $net]] {
    set leaf_driver [$leaf getFirstOutput]
    if { $leaf == $net || $leaf_driver == "NULL" } {
      continue
    }
    lassign [center [[$leaf_driver getInst] getBBox]] leaf_x leaf_y
    set leaf_distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $nearest == {} || $leaf_distance < [lindex $nearest 0] } {
      set nearest [list $leaf_distance $leaf]
    }
  }
  if { $nearest != {} && [lindex $nearest 0] <= $lone_limit } {
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    puts [format "%s on %s, %.1f um from its driver: moved to %s, %.1f um away" [$inst getName] [$net getName] \
      [expr { double($distance) / $dbu }] [[lindex $nearest 1] getName] [expr { double([lindex $nearest 0]) / $dbu }]]
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -load_pins $pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name lone_sink_buffer -net_name lone_sink
  puts [format "%s on %s, %.1f um from its driver: buffered" [$inst getName] [$net getName] \
    [expr { double($distance) / $dbu }]]
}
detailed_placement

# Gated branches against the free tree
# The tree builder takes a clock gate as a sink of the root, so a gated branch
# can come out much earlier than the free tree. Where it is over 25 ps early,
# the gate's clock pin moves to the net of the free tree whose arrival is later
# than the gate's own by that difference, the nearest such net to the gate.
# The SRAMs of a gated branch move with it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc register_mean { pins } {
  set times {}
  foreach pin $pins {
    set time [late_arrival $pin]
    if { $time != {} } {
      lappend times $time
    }
  }
  if { $times == {} } {
    return {}
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Timing pins of the registers' clock pins and of other instance pins
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc sta_pin { iterm } {
  global register_pins
  if { [dict exists $register_pins $iterm] } {
    return [dict get $register_pins $iterm]
  }
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins below a net, through buffers, and the nets on the way
proc tree_below { net } {
  set registers {}
  set nets {}
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDFH* [$master getName]] } {
        lappend registers [sta_pin $iterm]
      }
    }
  }
  return [list $registers $nets]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lassign [tree_below [[$gate findITerm GCLK] getNet]] gated_registers
  # The free tree of the gate's clock hangs on a net that the tree builder
  # named after the clock port, found back through the buffers
  set net [$clock_pin getNet]
  set port {}
  for {set depth 0} {$depth < 50 && $port == {}} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $port == {} && ($driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]) } {
      break
    }
    if { $port == {} } {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set free_root [expr { $port == {} ? "NULL" : [$block findNet ${port}_regs] }]
  if { $free_root == "NULL" || $gated_registers == {} } {
    puts "[$gate getName]: clock port {$port}, [llength $gated_registers] registers, no free tree found; left as built"
    continue
  }
  lassign [tree_below $free_root] free_registers free_nets
  set free_mean [register_mean $free_registers]
  set gated_mean [register_mean $gated_registers]
  set gap [expr { $free_mean - $gated_mean }]
  set gate_arrival [late_arrival [sta_pin $clock_pin]]
  puts [format "%s: gated registers at %.1f ps, free tree at %.1f ps, gate clock at %.1f ps" \
    [$gate getName] $gated_mean $free_mean $gate_arrival]
  if { $gap < 25.0 } {
    continue
  }
  set target [expr { $gate_arrival + $gap }]
  lassign [center [$gate getBBox]] gate_x gate_y
  set best {}
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set arrival [late_arrival [sta_pin $driver]]
    if { $arrival == {} || abs($arrival - $target) > 20.0 } {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    set cost [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost $net $arrival]
    }
  }
  if { $best == {} } {
    puts "  no net of the free tree arrives near $target ps"
    continue
  }
  lassign $best cost net arrival
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "  clock pin now on %s (%.1f ps, driver %.1f um away): gated registers at %.1f ps" \
    [$net getName] $arrival [expr { double($cost) / $dbu }] [register_mean $gated_registers]]
}

# Port budgets against the built trees
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# Timing repair
# The SDFH checks on SI hold with scan_en at 0 as well, so the shift paths
# (QN to SI) get their hold repair here with the functional ones.
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement
repair_timing -hold -hold_margin $::hold_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file $reports/6_cts_check.txt
global_connect

report_cts -out_file $reports/6_cts_tree.txt
write_utilization 6_cts
write_db $out/6_cts.odb

# Reports at SS and FF, one session each
foreach corner {ss ff} {
  exec env STAGE=6_cts CORNER=$corner openroad -exit -no_init -threads [sta::thread_count] \
    [file join [file dirname [info script]] corner_report.tcl] >@ stdout 2>@ stderr
}
