# Port slacks of a hand-off SDC in a plain OpenSTA session on the hand-off views
source [file join [file dirname [info script]] handoff_slack.tcl]

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
write_port_slacks $::env(CHECK_SLACK)
