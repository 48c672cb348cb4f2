# Static drop estimate at placement
# The budget is the partition's share of the rail's drop, and the SRAM power
# is the specification's estimate for each macro. The grid is fed over its M5
# supply pins, which are all its top-layer shapes.
set ir_budget_pct 0.5
set macro_power_mw {fakeram_256x128 6.0 fakeregfile_128x64 3.0 fakeram7_256x32 2.0}
set ir_source_type FULL
