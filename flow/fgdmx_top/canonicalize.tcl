# Partition instances without parameters
# OpenSTA reads no parameters on instances, and the partition is hardened with
# its defaults, so the top must not override any of them.
foreach file $::env(VERILOG_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\mmodule\s+fgdmx_port\M} $text {} text
  if { [regexp {\mfgdmx_port\s*#} $text] } {
    error "$file sets parameters of fgdmx_port, which is hardened with its defaults"
  }
}
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\w+)} [tee -q -s result.string dump t:fgdmx_port]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:fgdmx_port
}
