# fgdmx_port, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1144.8 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the pipeline clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the margin.
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Port budgets
#
# We derive the partition's budgets from the top's. Both count from the mean
# clock arrival at the registers.
#
# line_* in at 600 ps. The top gives the deframer 460 ps up to its line pins,
# and we allow at most 140 ps of top wiring and buffers from those pins to the
# west pins of the partition.
#
# grant_* in at 700 ps. The pacer's flops sit about 300 um away at the top,
# and their clock to output plus that buffered wire must arrive within 700 ps.
# That leaves 444.8 ps of the 1144.8 ps period inside the partition.
#
# word_* and locked out at 700 ps. The top's merge input registers are about
# 150 um from the east pins, and 700 ps covers that wire, their setup and the
# uncertainty. The partition drives these pins straight from flops, so 444.8 ps
# is ample for its own clock to output and wire.
#
# ring_in_* in and ring_out_* out at 4.5 ns of the 10 ns ring clock, from one
# partition's ring node to the next.
#
# The minimum delays are 0 at every port. In shift mode every port has 4.5 ns
# in and out at the 10 ns test clock, as at the top.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Line
set_input_delay {*}$core_outside -max 600 [get_ports line_*]
set_input_delay {*}$core_outside -min 0 [get_ports line_*]

# Grants from the pacer
set_input_delay {*}$core_outside -max 700 [get_ports grant_*]
set_input_delay {*}$core_outside -min 0 [get_ports grant_*]

# Client words to the merge
set_output_delay {*}$core_outside -max 700 [get_ports {word_* locked}]
set_output_delay {*}$core_outside -min 0 [get_ports {word_* locked}]

# Configuration ring
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports
# Chain 15 holds the ring-domain flops and chains 0 to 14 the core domain.
# With scan_en at 0 nothing reads the chains, so they keep the shift share of
# 45% of their clock's period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 515 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 515 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n and ring_rst_n are asynchronous and enter only the first stages
# of their reset synchronizers. One core period bounds the wire to them.
set_max_delay 1144.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A hold check of an asynchronous reset against the clock means nothing.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# Core responses and the core reset and ready levels reach the ring side as
# held data behind a toggle or level that a two-flop synchronizer takes. One
# core period keeps the data settled before the toggle can get through.
set_max_delay 1144.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring requests and the ring reset cross to the core side the same way.
set_max_delay 1144.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Unrelated clocks again, so no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
