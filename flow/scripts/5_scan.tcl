# Scan chains stitched by placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_design $out/4_place.odb ss
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan ports of this level's own chains
source $level_dir/scan.tcl
set core_chains [llength $scan_core_ports]
set max_length 400

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Scan flops and their clock domains
# 4_place leaves every SDFH with SI on a tie-low cell of its own. Only rising
# edges are taken, so that a flop on an inverted clock, which would need a
# lock-up latch, stops the stage.
set domain_of [dict create]
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -rise_clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $domain_of $inst] } {
      error "[$inst getName] is clocked by both core_clk and ring_clk"
    }
    dict set domain_of $inst $clock
  }
}
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set driver {}
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if { $driver == {} || ![string match TIELO* [$driver getName]] } {
    error "[$inst getName] has SI on no tie-low cell"
  }
  if { ![dict exists $domain_of $inst] } {
    error "[$inst getName] takes no rising edge of core_clk or ring_clk"
  }
  lappend flops([dict get $domain_of $inst]) $inst
}

# Clock branches
# Before the tree, the core domain's flops hang on core_clk itself or on the
# gated pipe_clk. The two get trees of their own, clocked tens of ps apart, so
# a chain keeps to one branch and no shift path crosses between the trees.
set branches [dict create]
foreach clock {core_clk ring_clk} {
  foreach inst $flops($clock) {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set core_branches {}
set core_count 0
dict for {branch insts} $branches {
  set clock [dict get $domain_of [lindex $insts 0]]
  if { $clock == "core_clk" } {
    lappend core_branches $branch
    incr core_count [llength $insts]
  } elseif { $branch != "ring_clk" } {
    error "ring_clk reaches flops over $branch too, but it has one chain"
  }
}

# Chains for each core branch, in proportion to its flops
set core_branches [lsort $core_branches]
set assigned 0
foreach branch $core_branches {
  set share [expr { double($core_chains) * [llength [dict get $branches $branch]] / $core_count }]
  set chain_count($branch) [expr { max(1, int($share)) }]
  set remainder($branch) [expr { $share - int($share) }]
  incr assigned $chain_count($branch)
}
foreach branch [lsort -command {apply {{a b} {
    upvar #0 remainder remainder
    expr { $remainder($a) < $remainder($b) ? 1 : $remainder($a) > $remainder($b) ? -1 : 0 }
  }}} $core_branches] {
  if { $assigned < $core_chains } {
    incr chain_count($branch)
    incr assigned
  }
}
if { $assigned != $core_chains } {
  error "the core branches need $assigned chains, the ports give $core_chains"
}
set chain_count(ring_clk) 1

# Synchronizer first stages
# The first flop of fgdmx_sync_bit and fgdmx_reset_sync (stage1) samples an
# asynchronous input. It is stitched like any other flop, but a chain must not
# end on it, because its output would then reach a scan_out port directly.
set first_stages {}
dict for {branch insts} $branches {
  foreach inst $insts {
    if { [regexp {(^|\.)stage1\$} [$inst getName]] } {
      dict set first_stages $inst $branch
    }
  }
}
if { [dict size $first_stages] == 0 } {
  error "no synchronizer first stage found"
}

# Placement order
# Bands eight rows high, walked west to east and back, from the south edge up
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr { 8 * $row_height }]
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr { int($y / $band) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Each branch's walk is cut into equal chains
# Where a branch has more flops than its chains may hold, the end of its walk
# stays out of the chains with SI tied low, and the report lists those flops.
set chain 0
set over_length {}
foreach branch [concat $core_branches ring_clk] {
  set walk [serpentine [dict get $branches $branch] $band]
  set room [expr { $chain_count($branch) * $max_length }]
  if { [llength $walk] > $room } {
    lappend over_length {*}[lrange $walk $room end]
    set walk [lrange $walk 0 [expr { $room - 1 }]]
  }
  set count [llength $walk]
  set start 0
  set chains_of($branch) {}
  for {set part 0} {$part < $chain_count($branch)} {incr part} {
    set end [expr { ($part + 1) * $count / $chain_count($branch) }]
    set chains($chain) [lrange $walk $start [expr { $end - 1 }]]
    set branch_of($chain) $branch
    lappend chains_of($branch) $chain
    set start $end
    incr chain
  }
}

# A chain that ends on a first stage is rotated, so that the first stage
# starts it, right behind the scan_in buffer.
foreach chain [array names chains] {
  set walk $chains($chain)
  for {set turns 0} {$turns < [llength $walk]} {incr turns} {
    if { ![dict exists $first_stages [lindex $walk end]] } {
      break
    }
    set walk [linsert [lrange $walk 0 end-1] 0 [lindex $walk end]]
  }
  if { [dict exists $first_stages [lindex $walk end]] } {
    error "chain $chain holds only synchronizer first stages"
  }
  set chains($chain) $walk
}

set chain_ports [concat $scan_core_ports $scan_ring_port]
set last_chain [expr { [llength $chain_ports] - 1 }]
for {set chain 0} {$chain <= $last_chain} {incr chain} {
  if { [llength $chains($chain)] > $max_length } {
    error "chain $chain holds [llength $chains($chain)] flops, over $max_length"
  }
}

# Stitching
# Each chain runs scan_in[k], a port buffer, its flops QN to SI, and a port
# buffer to scan_out[k]. The tie cells on the stitched SI pins go, and so do
# the tie cells that drove scan_out low.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set core_bottom [[$block getCoreArea] yMin]

proc port_buffer { name port_name } {
  global block buffer_master core_bottom
  set pin [[$block findBTerm $port_name] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $core_bottom
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drop_tie { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIELO* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc output_net { inst } {
  global block
  set qn [$inst findITerm QN]
  if { [$qn getNet] == "NULL" } {
    $qn connect [odb::dbNet_create $block [$inst getName]_qn]
  }
  return [$qn getNet]
}

# An output port on a constant keeps its tie cell: scan_out[k] gets a net of
# its own first.
proc own_output_net { port_name } {
  global block
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net != "NULL" && [llength [$net getBTerms]] == 1 } {
    return $net
  }
  if { $net != "NULL" } {
    $bterm disconnect
  }
  set net [odb::dbNet_create $block ${port_name}_net]
  $bterm connect $net
  return $net
}

for {set chain 0} {$chain <= $last_chain} {incr chain} {
  set index [lindex $chain_ports $chain]
  set in_buffer [port_buffer scan_in_buffer_$index "scan_in\[$index\]"]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  set driver_net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$in_buffer findITerm Y] connect $driver_net
  foreach inst $chains($chain) {
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    drop_tie $tie_net
    $si connect $driver_net
    set driver_net [output_net $inst]
  }
  set out_net [own_output_net "scan_out\[$index\]"]
  drop_tie $out_net
  set out_buffer [port_buffer scan_out_buffer_$index "scan_out\[$index\]"]
  [$out_buffer findITerm A] connect $driver_net
  [$out_buffer findITerm Y] connect $out_net
}

# Chain report
# The chains are traced again from the database, and the trace must find
# exactly the flops that were stitched.
set report_chains {}
for {set chain 0} {$chain <= $last_chain} {incr chain} {
  lappend report_chains [list [lindex $chain_ports $chain] [dict get $domain_of [lindex $chains($chain) 0]]]
}
set traced [write_chain_report $reports/5_scan_chains.json $out/5_scan.v $report_chains {}]
set total 0
set channel [open $reports/5_scan_chains.txt w]
puts $channel [format "%-5s  %-8s  %-24s  %6s  %-8s  %8s" port clock branch flops scan_out hops_um]
foreach item $traced {
  lassign $item index clock chain_flops parities parity
  set chain [lsearch -exact $chain_ports $index]
  set stitched [lmap inst $chains($chain) { $inst getName }]
  if { $chain_flops != $stitched } {
    error "chain $index traces [llength $chain_flops] flops, [llength $stitched] were stitched"
  }
  set wire 0
  set previous [center [$block findInst scan_in_buffer_$index]]
  foreach inst [concat $chains($chain) [$block findInst scan_out_buffer_$index]] {
    set wire [expr { $wire + [distance $previous [center $inst]] }]
    set previous [center $inst]
  }
  puts $channel [format "%-5d  %-8s  %-24s  %6d  %-8s  %8.1f" $index $clock $branch_of($chain) \
    [llength $chain_flops] [expr { $parity ? "inverted" : "true" }] [expr { double($wire) / $dbu }]]
  incr total [llength $chain_flops]
}
puts $channel ""
puts $channel "flops in chains         $total"
puts $channel "over the chain length   [llength $over_length] (kept out, SI tied low)"
puts $channel "lock-up latches         0 (every chain stays on one clock branch)"
puts $channel ""
puts $channel "Synchronizer first stages"
dict for {inst branch} $first_stages {
  set where "out of the chains"
  foreach item $traced {
    lassign $item index clock chain_flops
    set position [lsearch -exact $chain_flops [$inst getName]]
    if { $position >= 0 } {
      set where "chain $index, flop [expr { $position + 1 }] of [llength $chain_flops]"
    }
  }
  puts $channel "  [$inst getName] ($branch): $where"
}
if { $over_length != {} } {
  puts $channel ""
  puts $channel "Flops left out, over $max_length a chain"
  foreach inst $over_length {
    puts $channel "  [$inst getName]"
  }
}
close $channel
puts [exec head -n 30 $reports/5_scan_chains.txt]

# Repair of the new port and chain wires, and legalization
# scan_en loads every flop, and test_mode every clock gate. The SDC holds both
# at 0, and repair_design leaves a constant net alone, so they are freed for
# the repair to get their buffer trees (run 04's top left test_mode at 0.74 ns).
# Port buffers of the test inputs
# buffer_ports leaves inputs under case analysis alone, so these ports drove
# their loads straight from the SDC's driving cell (run 07's top: test_mode
# with 62 fF over 100 um read 0.3193 ns at SS against 0.32 ns). Each gets a
# strong buffer at its pin, and the repair below builds the tree behind it.
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net [[$bterm getNet] getName] -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_net
}

estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file $reports/5_scan_check.txt
global_connect

estimate_parasitics -placement
set timing $reports/5_scan_timing.txt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 3 $timing]

write_utilization 5_scan
write_db $out/5_scan.odb
write_verilog $out/5_scan.v
