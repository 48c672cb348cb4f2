# Flavour ECO on a routed database: swaps between the RVT and LVT cell of one
# size only. The two share footprint, pins and obstructions, so no cell moves
# and no wire changes, and the database needs no new routing. It repairs
# what the extracted parasitics still show:
#   - a pin over its slew limit gets an LVT driver;
#   - a hold endpoint under the level's margin gets RVT cells on its data
#     path, where the setup slack through them allows;
#   - a setup miss gets LVT cells on its path, where hold allows;
#   - at the top, with ECO_CLOCK_TRIM set, an early clock group gets RVT
#     clock buffers (clock_trim.tcl).
# Each swap is kept only if setup, hold and slew are no worse for it than the
# stage's floor (setup and hold at least 0 or as found, no new slew pin).
# The stage's database is rewritten in place.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set spef $out/7_eco_swap.spef

# Extraction runs in a session of its own: a database written from a session
# that has extracted loses the router's patches.
if { [info exists ::env(SWAP_EXTRACT)] } {
  read_db $out/7_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

set start [clock seconds]
exec env SWAP_EXTRACT=1 openroad -exit -no_init -threads [sta::thread_count] [info script] >@ stdout 2>@ stderr
read_db $out/7_eco.odb
read_corners {ss ff tt}
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff tt} {
  read_spef -corner $corner $spef
}
# The port budgets count from a register at the top's mean clock arrival,
# which the SDC picks as it is read, so it is read again on the extracted
# parasitics, as sign-off and the clock trim read it. Read before them it
# picked another register: run 10's swap session read setup -10.8 ps and hold
# -9.5 ps on the database that the trim had left at +17.5 and +5.7 ps.
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc setup_wns { } {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_wns { } {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Pins over their slew limit, from the timer's own report. The limits are
# Liberty's and the SDC's as they stand; a design-wide limit set here would
# also bind block pins whose views set none.
proc slew_pins { } {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators -digits 2
  }
  set pins {}
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] >= 4 && [lindex $words end] == "(VIOLATED)" } {
      lappend pins [lindex $words 0]
    }
  }
  return [lsort -unique $pins]
}

# The other flavour of an instance's cell, or {} where there is none
proc twin { inst flavour } {
  global db
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)([RL])$} $name -> stem tag] || $tag == $flavour } {
    return {}
  }
  set master [$db findMaster $stem$flavour]
  return [expr { $master == "NULL" ? {} : $master }]
}

# Data-path cells of a path: neither registers, clock gates nor clock-tree cells
proc path_cells { path_end } {
  global block
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set sequential 0
    foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
      if { [string match $pattern [$master getName]] } {
        set sequential 1
      }
    }
    if { $sequential } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Data-path cells of the worst paths of one kind, as lists of instances. They
# are collected before any swap: a path end that find_timing_paths returned
# refers to the timer's path groups, which the next timing update frees. Run
# 10's swap session, and run 09's, crashed (signal 11) on the second path end
# of the hold loop, after the first swap had updated timing.
proc paths_cells { min_max slack_max } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    lappend found [path_cells $path_end]
  }
  return $found
}

# Clock trim at the top, in a session of its own: a slew swap after it in the
# same session crashed the timer.
if { [info exists ::env(ECO_CLOCK_TRIM)] } {
  source [file join [file dirname [info script]] clock_trim.tcl]
  file delete $spef
  if { $trim_swaps > 0 } {
    write_db $out/7_eco.odb
  }
  exit
}

set report $reports/7_eco_swap.txt
set channel [open $report w]
fconfigure $channel -buffering line
set slew_count [llength [slew_pins]]
set setup [setup_wns]
set hold [hold_wns]
puts $channel [format "before: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" $setup $hold $slew_count]
set setup_floor [expr { min(0.0, $setup) }]
set hold_floor [expr { min(0.0, $hold) }]

# One swap, kept only if the level stays above its floors
proc try_swap { inst master why } {
  global channel setup_floor hold_floor slew_count
  set old [$inst getMaster]
  $inst swapMaster $master
  set setup [setup_wns]
  set hold [hold_wns]
  set slews [llength [slew_pins]]
  if { $setup < $setup_floor || $hold < $hold_floor || $slews > $slew_count } {
    $inst swapMaster $old
    puts $channel [format "  %s %s to %s: undone (setup %.1f, hold %.1f, %d slew pins)" $why \
      [$inst getName] [$master getName] $setup $hold $slews]
    return 0
  }
  set slew_count $slews
  puts $channel [format "  %s %s: %s to %s (setup %.1f ps, hold %.1f ps, %d slew pins)" $why \
    [$inst getName] [$old getName] [$master getName] $setup $hold $slews]
  return 1
}

# Slew
set swaps 0
foreach name [slew_pins] {
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver == "NULL" } {
    puts $channel "  slew at $name: driven by no cell (a port)"
    continue
  }
  set inst [$driver getInst]
  set master [twin $inst L]
  if { $master == {} } {
    puts $channel "  slew at $name: driver [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
    continue
  }
  incr swaps [try_swap $inst $master "slew at $name:"]
}

# Hold
set hold_target $::hold_margin
for {set pass 1} {$pass <= 5 && [hold_wns] < $hold_target} {incr pass} {
  set changed 0
  foreach cells [paths_cells min $hold_target] {
    foreach inst $cells {
      set master [twin $inst R]
      if { $master == {} } {
        continue
      }
      if { [try_swap $inst $master "hold pass $pass:"] } {
        incr changed
        break
      }
    }
  }
  incr swaps $changed
  if { $changed == 0 } {
    puts $channel "  hold pass $pass: no cell on the paths under [format %.1f $hold_target] ps could be swapped"
    break
  }
}

# Setup
for {set pass 1} {$pass <= 5 && [setup_wns] < 0} {incr pass} {
  set changed 0
  foreach cells [paths_cells max 0] {
    foreach inst $cells {
      set master [twin $inst L]
      if { $master == {} } {
        continue
      }
      if { [try_swap $inst $master "setup pass $pass:"] } {
        incr changed
        break
      }
    }
  }
  incr swaps $changed
  if { $changed == 0 } {
    puts $channel "  setup pass $pass: no cell on the failing paths could be swapped"
    break
  }
}

puts $channel [format "after: setup %.1f ps, hold %.1f ps, %d pins over the slew limit; %d cells swapped in %.1f min" \
  [setup_wns] [hold_wns] $slew_count $swaps [expr { ([clock seconds] - $start) / 60.0 }]]
close $channel
puts [exec cat $report]
file delete $spef

if { $swaps > 0 } {
  write_db $out/7_eco.odb
}
