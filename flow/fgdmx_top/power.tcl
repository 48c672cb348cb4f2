# Static drop estimate at placement
# The budget is the top's share of the rail's drop. The pacer SRAM power is the
# specification's estimate, and each partition draws what its own placed run
# reported. The grid is fed at bumps 50 um apart with 16 um pads on M9.
set ir_budget_pct 2.0
set macro_power_mw {fakeram7_2048x39 4.0}
set channel [open $::env(BLOCK_POWER)]
set block_power_mw [list fgdmx_port [lindex [read $channel] 0]]
close $channel
set ir_source_type BUMPS
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16

# The platform gives M8 and M9 no resistance (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
