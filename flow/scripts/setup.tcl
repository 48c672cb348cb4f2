# Shared set-up of the OpenROAD stages

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(BUILD_DIR)
set level_dir $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT {}} $vt]
}
set primary_vt [lindex $vt_tags 0]

# Macro and hardened-block views of this level
set macro_masters $::env(MACROS)
set block_masters [expr { [info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : {} }]
set abstract_dir [expr { [info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : {} }]

suppress_message STA 1212

# Repair margins of the level, from the Makefile: hold margin in ps, and the
# slew and capacitance margin of repair_design in percent of Liberty's limits
foreach name {HOLD_MARGIN_PS SLEW_MARGIN_PCT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set hold_margin $::env(HOLD_MARGIN_PS)
set slew_margin $::env(SLEW_MARGIN_PCT)

proc read_physical { } {
  global tech_lef platform vt_tags macro_masters block_masters abstract_dir
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $abstract_dir/$block.lef
  }
}

# One corner a session: ss (0.63 V, 100 C), tt (0.7 V, 0 C) or ff (0.77 V, 25 C)
proc read_timing { corner } {
  global platform vt_tags macro_masters block_masters abstract_dir
  set process [dict get {ss SS tt TT ff FF} $corner]
  set lib_dir $platform/lib/NLDM
  foreach tag $vt_tags {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                   SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${tag}VT_${process}_nldm] $group]
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $block_masters {
    read_liberty $abstract_dir/${block}_$corner.lib
  }
}

proc read_design { db_file corner } {
  read_db $db_file
  read_timing $corner
}

# Layer whose resistance and capacitance stand for the clock wires before
# routing. The platform's own figure (51 ohm/um) is for M1-M3. The partition's
# tree runs on M5. The top's extracted tree of run 07 read its registers at
# 652 ps mean at SS, where an M5 estimate read 733 ps and an M7 one 643 ps,
# because the router gives the clock nets double spacing (0.11 to 0.14 fF/um
# extracted), so the top takes M7.
proc clock_wire_layer { } {
  return [expr { [info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5" }]
}

# Constraints of the level, read again wherever the parasitics change: the SDC
# picks the register at the mean clock arrival, from which the port budgets
# count, as it is read. Read before the extracted parasitics, run 18's top
# ECO session took a register that the extraction put 11.6 ps from the mean,
# and read setup +14.7 ps and hold +3.3 ps on the database that sign-off read
# at +3.1 and +9.9 ps, so its round put a 28.7 ps hold buffer on client2_ready
# where setup had no room for it.
proc read_constraints { } {
  global platform
  # The reference registers that this read picks (flat_offset)
  array unset ::clock_arrival::chosen
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer [clock_wire_layer]
  set_dont_use $::env(DONT_USE_CELLS)

  # At a level with hardened blocks, input budgets count from the mean over
  # both levels' registers, as the flat check times them (flat_offset below)
  set offsets [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set offset [flat_offset $name]
    if { $offset > 0.0 } {
      dict set offsets [string map {_clk {}} $name] $offset
    }
  }
  if { [dict size $offsets] > 0 } {
    read_sdc [offset_sdc $::env(SDC_FILE) $offsets]
    set_wire_rc -clock -layer [clock_wire_layer]
    puts "port budgets: input delays raised by [dict map {prefix offset} $offsets {format %.1f $offset}] ps\
      to the mean clock arrival over both levels"
  }
}

# Later arrival, in ps, of the mean over this level's registers and those of
# its hardened blocks than of the register from which the SDC counts the
# port budgets (midway between early and late), for one clock at the slow
# corner (scene ss); 0 before the tree, without blocks or without that
# scene. With several corners loaded the SDC picks the register nearest the
# mean at all of them, which can stand several ps from the mean at SS, where
# sign-off, one corner a session, picks the nearest there. Timed flat, the top's SDC picks its reference
# register from every register, and run 18's flat check read the paths from
# client2_ready and client3_ready 7.5 ps under the top's own sign-off. A
# block's registers arrive at its clock pin's arrival (midway between early
# and late) plus their own mean latency, which the block's views give at
# five transitions on the clock port (abstract.tcl); it is interpolated
# linearly at the pin's transition, and beyond the last from the last two.
proc flat_offset { clock_name } {
  global block_masters abstract_dir
  if { $block_masters == {} || ![info exists ::clock_tree_built] || !$::clock_tree_built
       || [info commands ::clock_arrival::measure] == "" } {
    return 0.0
  }
  lassign [::clock_arrival::measure $clock_name] name pins means
  if { [dict size $means] == 0 || ![dict exists $means ss] } {
    return 0.0
  }
  set top_mean [sta::time_sta_ui [dict get $means ss]]
  set reference $top_mean
  set chosen [array names ::clock_arrival::chosen "$clock_name,*"]
  if { [llength $chosen] == 1 } {
    set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0] rise 1]
    if { [dict exists $arrivals $clock_name ss] } {
      set reference [sta::time_sta_ui [dict get $arrivals $clock_name ss]]
    }
  }
  set count [dict size $pins]
  set sum [expr { $count * $top_mean }]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $block_masters $master] < 0 } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$clock_name]
    if { $pin == {} } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    lassign [block_clock_latency $master $clock_name [block_pin_slew $pin]] registers latency
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if { ![dict exists $arrivals $clock_name ss] } {
      error "flat_offset: no arrival of $clock_name at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [dict get $arrivals $clock_name ss]]
    set sum [expr { $sum + $registers * ($arrival + $latency) }]
    incr count $registers
  }
  return [expr { $sum / $count - $reference }]
}

# Transition in ps at a block's clock pin, rising, at the slow corner (scene ss)
proc block_pin_slew { pin } {
  set vertex [lindex [$pin vertices] 0]
  return [expr { [sta::time_ui_sta [$vertex slew_scenes_string rise [list [sta::find_scene ss]] max false 6]] * 1e12 }]
}

# A block's registers on one clock and their mean latency in ps below its
# clock pin at SS, for a transition at the pin, from the table of its views
# (abstract.tcl): linear between the transitions given, and beyond the last
# from the last two.
proc block_clock_latency { master clock_name slew } {
  global abstract_dir
  set file $abstract_dir/${master}_ss.clock_mean
  set channel [open $file]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    if { [lindex $line 0] == $clock_name } {
      set found [lrange $line 1 end]
    }
  }
  close $channel
  if { [llength $found] < 5 || [llength $found] % 2 != 1 } {
    error "block_clock_latency: no line for $clock_name in $file"
  }
  set registers [lindex $found 0]
  set table [lrange $found 1 end]
  set segment 0
  while { $segment + 4 < [llength $table] && $slew > [lindex $table [expr { $segment + 2 }]] } {
    incr segment 2
  }
  lassign [lrange $table $segment [expr { $segment + 3 }]] slew_a latency_a slew_b latency_b
  return [list $registers [expr { $latency_a + ($latency_b - $latency_a) * ($slew - $slew_a) / ($slew_b - $slew_a) }]]
}

# A copy of an SDC, under the build folder, whose maximum input delays that
# count from PREFIX_outside are raised by that prefix's offset (ps). An SDC
# that sources $::env(SDC_BASE) gets a copy of that file in its place.
proc offset_sdc { file offsets } {
  global out
  set channel [open $file]
  set text [read $channel]
  close $channel
  set raised 0
  if { [string first {$::env(SDC_BASE)} $text] >= 0 } {
    set base [offset_sdc $::env(SDC_BASE) $offsets]
    set text [string map [list {$::env(SDC_BASE)} $base] $text]
    incr raised
  }
  dict for {prefix offset} $offsets {
    incr raised [regsub -all -line "^(\\s*set_input_delay \\{\\*\\}\\\$${prefix}_outside -max )(\[0-9.\]+)" \
      $text "\\1\[expr \{\\2 + [format %.3f $offset]\}\]" text]
  }
  if { $raised == 0 } {
    error "offset_sdc: no maximum input delay counts from [dict keys $offsets] in $file"
  }
  file mkdir $out/flow_sdc
  set copy $out/flow_sdc/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc write_utilization { stage } {
  global reports
  set report $reports/${stage}_util.txt
  set channel [open $report w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set std_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set type [$master getType]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { $type == "CORE_WELLTAP" } {
      set tap_area [expr { $tap_area + $area }]
    } elseif { [string match CORE* $type] && $type != "CORE_SPACER" } {
      set std_area [expr { $std_area + $area }]
      incr count
    }
  }
  # Rows are cut around the macros and their halos, so their sites are the free area
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $dbu / $dbu }]
  }
  puts $channel "stage                 $stage"
  puts $channel [format "core_um               %.3f x %.3f" \
    [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
  puts $channel [format "core_area_um2         %.1f" $core_area]
  puts $channel [format "macro_area_um2        %.1f" $macro_area]
  puts $channel [format "row_area_um2          %.1f" $row_area]
  puts $channel [format "std_cells             %d" $count]
  puts $channel [format "std_cell_area_um2     %.1f" $std_area]
  puts $channel [format "tap_area_um2          %.1f" $tap_area]
  if { $row_area > 0 } {
    puts $channel [format "utilization_rows_pct  %.1f" \
      [expr { 100.0 * ($std_area + $tap_area) / $row_area }]]
  }
  puts $channel [format "utilization_core_pct  %.1f" \
    [expr { 100.0 * ($std_area + $tap_area + $macro_area) / $core_area }]]
  close $channel
  puts [exec cat $report]
}
