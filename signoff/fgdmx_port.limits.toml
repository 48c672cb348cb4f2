# Musi-FGDMX partition: limits from the specification
kind = "block"
kit = "asap7"

# twice the partition estimate of 24,000 instances
cells = 48000

[limits]
# the 2.5% per rail is shared, 0.5% inside the partition and 2.0% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
# SRAM power for the drop analysis, as estimated in the specification
fakeram_256x128 = 6.0
fakeregfile_128x64 = 3.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1448
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_line_words_per_kcycle"
min = 1000

# outline at RTL freeze: 54% utilization at 1.2:1, 142.56 x 116.64 um die
[[goal]]
figure = "die_area_um2"
max = 16700
