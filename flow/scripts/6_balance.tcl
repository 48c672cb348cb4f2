# Clock pins of hardened blocks against the level's own registers
# The tree builder clocks a block's pin for the insertion delay that the
# block's view gives, but the top's first tree clocked the partitions' registers
# 115 to 157 ps before its own at SS, and grants from the pacer failed setup by
# 155 ps. Each block clock pin gets buffers in front of it until the pin plus
# the view's insertion delay (midway between its early and late tree paths)
# meets the mean latency of the top registers that talk to that block on that
# clock. Run 04 took the mean of every register instead, and 126 of 980 port
# paths then differed by more than 35 ps. Before that, the level's own tree is
# evened out: slow clock leaves, its branches and its lone sinks (below).
# Timing is then repaired again, and the result replaces the stage's database.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $out/6_cts.odb
read_corners {ss ff tt}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival { pin } {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Insertion delay of each block clock pin in the slow view
proc insertion { block_master clock_pin } {
  global abstract_dir
  set channel [open $abstract_dir/${block_master}_ss.lib]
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
    error "no clock tree path for $clock_pin in $abstract_dir/${block_master}_ss.lib"
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

# Scan flops on one side of a block pin, through logic: drivers of its net
# going back, or the data inputs that its net reaches going forward
proc port_cone { net forward } {
  set registers {}
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { $forward != [$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [string match SDFH* [$master getName]] } {
        if { !$forward || [[$iterm getMTerm] getName] == "D" } {
          lappend registers $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if { $next == "NULL" || [$next getSigType] != "SIGNAL" || [dict exists $seen [$next getName]] } {
          continue
        }
        if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $registers
}

set report $reports/6_cts_balance.txt
set channel [open $report w]
fconfigure $channel -buffering line

# Register clock pins by database pin, and the registers of a subtree
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc registers_below { net } {
  global register_pins
  set registers {}
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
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
      } elseif { [string match SDFH* [$master getName]] && [dict exists $register_pins $iterm] } {
        lappend registers [dict get $register_pins $iterm]
      }
    }
  }
  return $registers
}
proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc mean_arrival { pins } {
  set times {}
  foreach pin $pins {
    lappend times [late_arrival $pin]
  }
  if { $times == {} } {
    return {}
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
proc inst_pin { inst name } {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
}

# Slow clock leaves
# Run 06's routed top read 63.7 ps at TT on two of the pacer's leaves (limit
# 60 ps), where the placement estimate read 56.6 and 55.5 ps. A leaf buffer
# whose clock pins read over 45 ps at TT goes up one drive at a time until
# they meet it or the largest buffer is reached.
set leaf_slew_target 45.0
proc pin_slew_tt { pin } {
  set scene [sta::find_scene tt]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]] * 1e12 }]
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}
set ladder {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set leaf_worst [dict create]
sta::worst_slack_cmd max
dict for {iterm pin} $register_pins {
  if { ![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [$iterm getNet] == "NULL" } {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set slew [pin_slew_tt $pin]
  set name [[$driver getInst] getName]
  if { $slew > $leaf_slew_target && (![dict exists $leaf_worst $name] || [lindex [dict get $leaf_worst $name] 0] < $slew) } {
    dict set leaf_worst $name [list $slew $pin]
  }
}
dict for {name item} $leaf_worst {
  lassign $item slew pin
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  while { [pin_slew_tt $pin] > $leaf_slew_target } {
    if { ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size tag] } {
      break
    }
    set step [lsearch -exact $ladder $size]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr { $step + 1 }]]_ASAP7_75t_$tag]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts $channel [format "leaf %s: %.1f ps at TT, %s to %s, now %.1f ps" $name $slew $before \
    [[$inst getMaster] getName] [pin_slew_tt $pin]]
}
if { [dict size $leaf_worst] > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# Branches
# Run 06 at SS: the free tree of core_clk, behind a chain of 17 delay buffers
# that the tree builder put in, came 85 ps after the mean of the top's
# registers, the pacer's gated tree 24 ps before it and the four merge slices'
# 15 ps before to 12 ps after; hold from u_merge1.drop into u_head.drop_count
# missed by 18 ps. The free tree now loses buffers of the chain that only it
# uses while it is later than the mean, and a gated tree gets buffers in front
# of its clock gate while it is earlier than the mean by more than half a
# buffer. A buffer that leaves the branch further from the mean comes out
# again. The free tree stops early rather than late, because the ECO stage's
# trim can delay a group but cannot advance one: run 11 left it 10.2 ps late
# on the estimate with two buffers out, and once routed the gated trees came
# 20 ps earlier while the chain did not, so u_head sat 32.8 ps after the mean
# at SS and the paths into locked[k] broke the skew limit by up to 12 ps.
proc output_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $loads + [llength [$net getBTerms]] }]
}
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set own {}
  set is_own [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend own $pin
      dict set is_own $pin 1
    }
  }
  set mean [mean_arrival $own]
  puts $channel [format "%s: %d registers, mean %.1f ps at SS" $clock_name [llength $own] $mean]

  # The free tree
  set root [$block findNet ${clock_name}_regs]
  if { $root != "NULL" && [$root getFirstOutput] != "NULL" } {
    set free [registers_below $root]
    set free_mean [mean_arrival $free]
    set removed 0
    while { $free != {} } {
      # The buffer nearest the root driver on the chain that only the free tree uses
      set driver [[$root getFirstOutput] getInst]
      set net [[$driver findITerm A] getNet]
      set candidate {}
      if { $net != "NULL" && [output_loads $net] == 1 && [$net getFirstOutput] != "NULL" } {
        set inst [[$net getFirstOutput] getInst]
        if { [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] != "NULL" } {
          set candidate $inst
        }
      }
      if { $candidate == {} } {
        break
      }
      if { $free_mean <= $mean } {
        break
      }
      bypass_buffer $candidate
      estimate_parasitics -placement
      set free_mean [mean_arrival $free]
      incr removed
    }
    puts $channel [format "  free tree %s: %d registers, %d chain buffers taken out, mean now %.1f ps" \
      [$root getName] [llength $free] $removed [expr { $free == {} ? 0.0 : $free_mean }]]
  }

  # Gated trees of this clock
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if { $gclk == "NULL" } {
      continue
    }
    set gated [registers_below $gclk]
    set gated_own {}
    foreach pin $gated {
      if { [dict exists $is_own $pin] } {
        lappend gated_own $pin
      }
    }
    if { $gated_own == {} } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set sta_clock_pin [inst_pin $gate CLK]
    set gated_mean [mean_arrival $gated_own]
    set before $gated_mean
    lassign [center [$gate getBBox]] gate_x gate_y
    set location [list [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }]]
    set added 0
    while { $gated_mean < $mean - 12.0 && $added < 8 } {
      set feed [$clock_pin getNet]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -load_pins $sta_clock_pin -location $location \
        -buffer_name gate_clock_delay -net_name gate_clock_delay_net
      detailed_placement
      estimate_parasitics -placement
      set now [mean_arrival $gated_own]
      if { abs($now - $mean) > abs($gated_mean - $mean) } {
        set delay_net [$clock_pin getNet]
        set buffer [[$delay_net getFirstOutput] getInst]
        $clock_pin disconnect
        $clock_pin connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      set gated_mean $now
      incr added
    }
    puts $channel [format "  gated tree %s: %d registers at %.1f ps; %d buffers in front of the gate, now %.1f ps" \
      [$gate getName] [llength $gated_own] $before $added $gated_mean]
  }

  # Lone sinks
  # The clock stage gave each register over 40 um from its tree driver a
  # buffer of its own (lone_sink_buffer*), which makes it a buffer's delay
  # later than its leaf: run 06 read 50 to 65 ps after the pacer's leaves, and
  # 116 ps after the mean at the core reset synchronizer's first stage. Such a
  # buffer is fed one level further up the tree, up to three levels, while
  # that brings its register nearer the mean.
  foreach inst [$block getInsts] {
    if { ![string match lone_sink_buffer* [$inst getName]] } {
      continue
    }
    set register [registers_below [[$inst findITerm Y] getNet]]
    if { [llength $register] != 1 || ![dict exists $is_own [lindex $register 0]] } {
      continue
    }
    set input [$inst findITerm A]
    set arrival [late_arrival [lindex $register 0]]
    set before $arrival
    set levels 0
    while { $arrival - $mean > 12.0 && $levels < 3 } {
      set feed [$input getNet]
      set driver [$feed getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      if { $up == "NULL" } {
        break
      }
      $input disconnect
      $input connect $up
      estimate_parasitics -placement
      set now [late_arrival [lindex $register 0]]
      if { abs($now - $mean) >= abs($arrival - $mean) } {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set arrival $now
      incr levels
    }
    puts $channel [format "  lone sink %s: %.1f ps, fed %d levels up, now %.1f ps" \
      [get_full_name [lindex $register 0]] $before $levels $arrival]
  }
  set mean [mean_arrival $own]
  puts $channel [format "%s: mean now %.1f ps" $clock_name $mean]
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  # Mean late latency of the level's own registers
  set times {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend times [late_arrival $pin]
      dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
  }
  set level_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]

  # The block instances are listed first, since raising a pin below can take
  # a tree buffer out, which a list of every instance would still hold.
  set block_insts {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
      lappend block_insts $inst
    }
  }
  foreach inst $block_insts {
    set master [$inst getMaster]
    set iterm [$inst findITerm $clock_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/$clock_name]

    # Top registers on the block's port paths: those whose outputs reach its
    # inputs and those whose data inputs its outputs reach, through logic
    set port_registers [dict create]
    foreach block_iterm [$inst getITerms] {
      set net [$block_iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
        continue
      }
      foreach register [port_cone $net [$block_iterm isOutputSignal]] {
        set name [$register getName]
        if { [dict exists $clock_pins $name] } {
          dict set port_registers $name [dict get $clock_pins $name]
        }
      }
    }
    set times {}
    dict for {name register_pin} $port_registers {
      lappend times [late_arrival $register_pin]
    }
    set mean $level_mean
    if { $times != {} } {
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
    set target [expr { $mean - [insertion [$master getName] $clock_name] }]
    set before [late_arrival $pin]
    set box [$iterm getBBox]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]

    # Tap buffer at the pin
    # A block clock pin (13 fF) at the end of a long tree wire read up to 86
    # ps later on the placement estimate than once extracted (run 07,
    # u_port0/ring_clk). Each pin gets a buffer of its own beside it, and the
    # steps below work on that buffer's input. Where the legalizer finds no
    # site within 20 um of the pin (a pin over the core's edge), the tap comes
    # out again and the steps work on the pin.
    set feed [$iterm getNet]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$primary_vt -load_pins $pin -location $location \
      -buffer_name block_clock_tap -net_name block_clock_tap_net
    detailed_placement
    estimate_parasitics -placement
    set tap_net [$iterm getNet]
    set tap [[$tap_net getFirstOutput] getInst]
    lassign [center [$tap getBBox]] tap_x tap_y
    set tap_distance [expr { (abs($tap_x / double($dbu) - [lindex $location 0]) + abs($tap_y / double($dbu) - [lindex $location 1])) }]
    if { $tap_distance > 20.0 } {
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      estimate_parasitics -placement
      set tap_name [format "none (%.0f um away)" $tap_distance]
      set tap_input $pin
      # Delay buffers then go beside the net's driver, since the legalizer
      # takes a buffer at the pin just as far (run 08: u_port3/core_clk 41 ps
      # early, its one buffer undone).
      lassign [center [[[$feed getFirstOutput] getInst] getBBox]] driver_x driver_y
      set location [list [expr { $driver_x / double($dbu) }] [expr { $driver_y / double($dbu) }]]
    } else {
      set tap_name [$tap getName]
      set iterm [$tap findITerm A]
      set tap_input [inst_pin $tap A]
    }
    # The view's insertion delay is that of an ideal edge at the pin. A slow
    # edge makes the block's tree later: run 18's top fed u_port3/core_clk
    # with no tap at 200 ps at SS, which the block's views put 26 ps later
    # below the pin than an ideal edge, and its registers then sat 40 ps
    # after locked[3]. The target comes earlier by that much, at the pin's
    # transition once its tap is in.
    set slew [block_pin_slew $pin]
    set slew_delay [expr { [lindex [block_clock_latency [$master getName] $clock_name $slew] 1]
                           - [lindex [block_clock_latency [$master getName] $clock_name 0.0] 1] }]
    set target [expr { $target - $slew_delay }]

    # A pin later than its target is fed one level further up the tree, up to
    # three levels, while that brings it nearer (run 06: u_port3/ring_clk 102
    # ps late). A tree buffer left without load then comes out.
    set raised 0
    while { [late_arrival $pin] > $target + 12.0 && $raised < 3 } {
      set feed [$iterm getNet]
      set driver [$feed getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      if { $up == "NULL" } {
        break
      }
      set was [late_arrival $pin]
      $iterm disconnect
      $iterm connect $up
      estimate_parasitics -placement
      if { abs([late_arrival $pin] - $target) >= abs($was - $target) } {
        $iterm disconnect
        $iterm connect $feed
        estimate_parasitics -placement
        break
      }
      if { [output_loads $feed] == 0 } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $feed
        estimate_parasitics -placement
      }
      incr raised
    }
    set added 0
    # A buffer that leaves the pin further from its target than before comes
    # out again. The legalizer can move it well away from a pin at the core's
    # edge (run 06: one buffer took u_port3 from 449 to 588 ps).
    while { [late_arrival $pin] < $target - 8.0 && $added < 16 } {
      set early_by [expr { $target - [late_arrival $pin] }]
      set feed [$iterm getNet]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -load_pins $tap_input -location $location \
        -buffer_name block_clock_delay -net_name block_clock_delay_net
      detailed_placement
      estimate_parasitics -placement
      if { [late_arrival $pin] - $target > $early_by } {
        set delay_net [$iterm getNet]
        set buffer [[$delay_net getFirstOutput] getInst]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      incr added
    }
    puts $channel [format "%s/%s: pin at %.1f ps, %d port registers' mean %.1f ps (all %.1f ps), transition %.1f ps (%+.1f ps below the pin), target %.1f ps; tap %s, %d levels up, %d buffers, now %.1f ps" \
      [$inst getName] $clock_name $before [llength $times] $mean $level_mean $slew $slew_delay $target $tap_name $raised $added [late_arrival $pin]]
  }
}
close $channel
puts [exec cat $report]

# Timing repair against the balanced tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement
repair_timing -hold -hold_margin $::hold_margin

# Slew after the timing repairs
# repair_timing removes buffers where that wins setup. In run 10 it took the
# middle one of three off the 258 um connection from u_port0/scan_out[8]
# (place11990), whose far end then read 467 ps on the placement estimate.
# Global-route parasitics read that pin at 216 ps, inside the route stage's
# 30% margin, and extraction at 379 ps (run 09), so the repair has to come
# here. The test ports are freed as in the route stage.
#
# Output-port buffers are then sized for the wire to their port. The top's
# scan outputs leave on the south edge under u_port3, so the nearest row is
# about 100 um from their pins, and the router takes that wire over or round
# the partition: run 10 extracted 31.1 fF on scan_out[46], where the placement
# estimate gave 17.3 fF, and its BUFx2 read 339.8 ps at SS (limit 320). A
# port buffer more than 40 um from its pin becomes a BUFx6f of its flavour,
# which drives that wire in under 100 ps. (Moving the buffers to their pins
# instead was tried on run 10's database: the legalizer put the 88 of the
# scan outputs back about 100 um away, behind a repair made for the pin's
# position, and setup on scan_out[12] fell to -195 ps.)
set sized 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { ![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_([RL])$} [$master getName] -> drive flavour] || $drive >= 6 } {
    continue
  }
  lassign [center [$bterm getBBox]] port_x port_y
  lassign [center [$inst getBBox]] x y
  if { abs($x - $port_x) + abs($y - $port_y) <= 40 * $dbu } {
    continue
  }
  set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
  if { $strong == "NULL" } {
    error "no BUFx6f_ASAP7_75t_$flavour for output-port buffer [$inst getName]"
  }
  $inst swapMaster $strong
  incr sized
}
puts "output-port buffers sized for a long wire to their pin: $sized"

set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
set_case_analysis 0 $test_ports

detailed_placement
optimize_mirroring
check_placement -verbose -report_file $reports/6_cts_check.txt
global_connect
write_utilization 6_cts_balanced
write_db $out/6_cts.odb

# Reports at SS and FF, one session each
foreach corner {ss ff} {
  exec env STAGE=6_cts CORNER=$corner openroad -exit -no_init -threads [sta::thread_count] \
    [file join [file dirname [info script]] corner_report.tcl] >@ stdout 2>@ stderr
}
