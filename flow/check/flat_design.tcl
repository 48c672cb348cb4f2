# fgdmx_top read flat in sta, every partition copy linked from its own netlist
# Sourced by flat_timing.tcl and port_skew.tcl, one mode and one corner a session.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "FLAT ERROR: $name is not set"
  exit 1
}
proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FLAT ERROR: cannot read $path, or it is empty"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set lib_dir [setting FLAT_LIB_DIR build/platform/asap7/lib/NLDM]
set clocks [setting FLAT_CLOCKS propagated]
sta::set_thread_count [setting FLAT_THREADS 2]
if {$corner ni {SS FF}} {
  puts "FLAT ERROR: corner $corner is neither SS nor FF"
  exit 1
}
if {$clocks ni {propagated ideal}} {
  puts "FLAT ERROR: FLAT_CLOCKS is $clocks, neither propagated nor ideal"
  exit 1
}
set sdc [input_file [setting FLAT_SDC constraints/fgdmx_top.$mode.sdc]]

# Libraries of the corner
suppress_msg 1212
foreach vt [setting FLAT_VT "LVT RVT"] {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                 SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty [input_file $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]]
  }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty [input_file $lib_dir/$memory.lib]
}

# Netlists
read_verilog [input_file [setting FLAT_PORT_NETLIST]]
read_verilog [input_file [setting FLAT_TOP_NETLIST]]
link_design fgdmx_top
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fgdmx_port"} { lappend copies [get_full_name $cell] }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
  puts "FLAT ERROR: fgdmx_top holds no instance of fgdmx_port"
  exit 1
}

# A cell without Liberty is linked as a black box, which only taps and fill
# may be: anything with a connected pin would cut paths.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} continue
  if {[llength [get_nets -quiet -of_objects $inst]]} { lappend boxes [get_full_name $inst] }
}
if {[llength $boxes]} {
  puts "FLAT ERROR: [llength $boxes] connected cells have no Liberty: [lrange $boxes 0 9]"
  exit 1
}

# Parasitics: the top's SPEF, and the partition's once for each copy
# CORNER in a path stands for the corner, as in signoff's parasitics/CORNER.spef.
set top_spef [setting FLAT_TOP_SPEF]
set port_spef [setting FLAT_PORT_SPEF]
if {$top_spef eq "none" && $port_spef eq "none"} {
  set parasitics "no parasitics"
} elseif {$top_spef eq "none" || $port_spef eq "none"} {
  puts "FLAT ERROR: parasitics for one level only"
  exit 1
} else {
  set top_spef [input_file [string map [list CORNER $corner] $top_spef]]
  set port_spef [input_file [string map [list CORNER $corner] $port_spef]]
  set parasitics "SPEF"
}

# A net that crosses into a copy takes its wires inside from the partition's
# SPEF, so the top's is read first and every copy's after it. Each is read only
# once, because a second read_spef changed the slack of such nets.
if {$parasitics eq "SPEF"} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $port_spef
  }
}

# Clock gates in shift mode
# The shift SDC holds every clock gate's SE at 1, and OpenSTA then passes no
# rising edge through an ICG cell, which leaves the registers behind it
# untimed and out of the mean arrival. A gate with SE at 1 is open whatever
# its enable, so in shift mode its SE is disconnected in this session and the
# clock goes through the CLK to GCLK arc, as in the chip.
set opened {}
if {$mode eq "shift"} {
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $inst]/SE]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    disconnect_pin $net $pin
    lappend opened [get_full_name $inst]
  }
  puts "clock gates opened for shift: [llength $opened]: $opened"
}

# Constraints of the mode
# With the tree built, the SDC's budgets count from a register at the mean
# arrival, which now takes in every copy's registers too.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Every register needs both clock edges at its clock pin. check_setup
# -no_clock in flat_timing.tcl passes a register behind a clock gate held at
# 1, whose paths OpenSTA then leaves untimed.
set unclocked {}
set registers [all_registers -clock_pins]
foreach pin $registers {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if {[llength $unclocked]} {
  puts "FLAT ERROR: [llength $unclocked] of [llength $registers] register clock pins have no rising or no falling clock arrival: [lrange [lsort $unclocked] 0 4]"
  exit 1
}
puts "register clock pins with both clock edges: [llength $registers]"

# The top's SDC derates only the pacer SRAM. The partitions' SRAMs have typical
# views too, so they get the same 10% as in the partition's own SDC.
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Every driver with a load must be annotated. Unused SRAM outputs and
# unstitched scan inputs drive nothing, and have no wire to extract.
if {$parasitics eq "SPEF"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set missing {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+} $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "FLAT ERROR: report_parasitic_annotation names $name, which is not a pin"
      exit 1
    }
    set loads [lsearch -all -inline -not -exact [get_fanout -from $pin -flat -levels 1] $pin]
    if {[llength $loads]} { lappend missing $name }
  }
  if {[llength $missing]} {
    puts "FLAT ERROR: [llength $missing] drivers with loads have no parasitics: [lrange $missing 0 9]"
    exit 1
  }
}
