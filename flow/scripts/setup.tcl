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

proc read_constraints { } {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer [clock_wire_layer]
  set_dont_use $::env(DONT_USE_CELLS)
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
