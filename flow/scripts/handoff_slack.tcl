# Worst setup and hold slack through every data port, one line a port
proc write_port_slacks { file_name } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file_name w]
  puts $channel "port setup_ps hold_ps"
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set row [list $name]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if { $slack eq "" || abs($slack) > 1e20 } {
        lappend row none
      } else {
        lappend row [format %.4f $slack]
      }
    }
    puts $channel [join $row " "]
  }
  close $channel
}
