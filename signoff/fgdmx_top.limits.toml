# Musi-FGDMX top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the top-level estimate of 13,000 instances
cells = 26000

[limits]
# the 2.5% per rail is shared, 0.5% inside the partition and 2.0% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# SRAM power for the drop analysis, as estimated in the specification
fakeram7_2048x39 = 4.0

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

# line input from the abutting deframer
[[timing.port]]
name = "line*"
modes = ["func"]
input_ns = [0.0, 0.46]

# client links to the mappers across the spine
[[timing.port]]
name = "client*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# scan and every other port while shifting, at the 100 MHz test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_line_words_per_kcycle"
min = 1000

# outline at RTL freeze: four partitions stacked with channels of at most
# 12 um, the line column west and the merge and pacer column east,
# 236.74 x 503.28 um die
[[goal]]
figure = "die_area_um2"
max = 119500
