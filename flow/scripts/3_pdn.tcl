# Power grid
source [file join [file dirname [info script]] setup.tcl]

read_design $out/2_floorplan.odb ss
read_constraints

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $level_dir/pdn.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/3_pdn_$net.rpt
}
write_utilization 3_pdn
write_db $out/3_pdn.odb
