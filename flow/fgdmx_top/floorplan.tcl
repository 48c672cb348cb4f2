# Top floorplan: partitions, pacer memories, pins and taps

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  if { $found == {} } {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Snap up to a multiple of step
proc snap { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

set ports [instances_of fgdmx_port]
set pacers [instances_of fakeram7_2048x39]
lassign [master_size fgdmx_port] port_width port_height
lassign [master_size fakeram7_2048x39] pacer_width pacer_height

# Outline
# The partitions stand in a stack on the west side with 8.64 um channels. West
# of them a column of rows just over 14 um long takes the line port buffers,
# east of them a column holds the merge slices, the ring head and the pacer.
# Partition corners sit on multiples of 0.432 um in x and 0.048 um in y, so
# their M4 pins and M5 straps stay on the top's tracks.
# A band of rows also runs under the south partition, so that its clock, reset
# and scan pins get buffers beside them as the others' do. The channels give up
# the band's height, to keep within the specification's die area.
set margin 2.16
set port_channel 8.64
set south_band 6.48
set port_west [snap [expr { $margin + 14.0 + 1.08 }] 0.432]
set port_east [expr { $port_west + $port_width }]
set strip 20.0
set pacer_gap 14.04
set core_east [expr { $port_east + $strip + 2 * $pacer_width + $pacer_gap }]
set die_width [snap [expr { $core_east + $margin }] 0.432]
set die_height [expr { 2 * $margin + $south_band + 4 * $port_height + 3 * $port_channel }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Partitions, port 0 north
set y [expr { $die_height - $margin - $port_height }]
foreach inst $ports {
  place_macro -macro_name $inst -location [list $port_west $y] -orientation R0
  set y [expr { $y - $port_height - $port_channel }]
}

# Pacer memories side by side, pins west, across the channel of ports 1 and 2
# The east one is flush with the core edge, and the 14.04 um gap between them
# keeps rows with taps.
set channel_y [expr { $die_height - $margin - 2 * $port_height - 1.5 * $port_channel }]
set pacer_y [snap [expr { $channel_y - $pacer_height / 2 }] 2.16]
set pacer_east_x [expr { $die_width - $margin - $pacer_width }]
set pacer_west_x [expr { $pacer_east_x - $pacer_gap - $pacer_width }]
place_macro -macro_name [lindex $pacers 0] -location [list $pacer_west_x $pacer_y] -orientation R0
place_macro -macro_name [lindex $pacers 1] -location [list $pacer_east_x $pacer_y] -orientation R0

foreach inst [concat $ports $pacers] {
  [[ord::get_db_block] findInst $inst] setPlacementStatus LOCKED
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# Pins
# Line pins face their partition's pins, so each line bit runs straight on M4.
proc pin_center { inst pin } {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set index 0
foreach inst $ports {
  foreach port [get_ports line${index}_*] {
    set name [get_name $port]
    regsub "^line${index}_" $name line_ partition_pin
    lassign [pin_center $inst $partition_pin] pin_x pin_y
    place_pin -pin_name $name -layer M4 -location [list 0 $pin_y] -pin_size {0.3 0.024} \
      -force_to_die_boundary
  }
  incr index
}

# Client links at their slice's height: links 0 and 3 beside their port's word
# pins, links 1 and 2 just north and south of the pacer.
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set edge_margin 3.0
set pacer_north [expr { $pacer_y + $pacer_height }]
set index 0
foreach inst $ports {
  lassign [pin_center $inst word_valid] pin_x word_y
  set low [expr { $word_y - 15 }]
  set high [expr { $word_y + 15 }]
  if { $high > $pacer_y && $low < $pacer_north } {
    if { $word_y > $pacer_north - $pacer_height / 2 } {
      set low [expr { $pacer_north + $edge_margin }]
      set high [expr { $low + 30 }]
    } else {
      set high [expr { $pacer_y - $edge_margin }]
      set low [expr { $high - 30 }]
    }
  }
  set_io_pin_constraint -group -order -region right:$low-$high \
    -pin_names [port_names [list client${index}_ready client${index}_valid client${index}_id* client${index}_data*]]
  incr index
}

# Ring north over the east column, clocks, resets and scan south
# The clock pins stand under the east column, where most of the top's
# registers are, so that the tree's trunk does not run under the partitions.
set_io_pin_constraint -group -order \
  -region top:[expr { $port_east + $edge_margin }]-[expr { $port_east + 30 }] \
  -pin_names [port_names {ring_in_* ring_out_*}]
set_io_pin_constraint -group -order \
  -region bottom:[expr { $port_east + $edge_margin }]-[expr { $port_east + 20 }] \
  -pin_names [port_names {core_clk ring_clk}]
set_io_pin_constraint -group -order \
  -region bottom:[expr { $port_west + $edge_margin }]-[expr { $port_east - $edge_margin }] \
  -pin_names [port_names {core_rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
