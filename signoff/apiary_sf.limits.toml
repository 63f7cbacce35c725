# Apiary-SF limits from the specification

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0  # presence table bank at full rate
macro_mw.fakeram7_256x34 = 1.2 # exclusion cache way at full rate

# fabric clock, 900 MHz; uncertainty 8 ps hold, 3% of the period setup
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

# scan shift clock, 100 MHz, on the same pin
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# snoop request and response channels, toward the home agent
[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# slice snoop, response and event channels, across the GPU
[[timing.port]]
name = ["slc*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# one snoop screened per cycle when no update holds its bank
[[goal]]
figure = "bench_screen_rate_pct"
min = 100

# snoop accepted to answer or forward, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 5

# outline fixed at RTL freeze: 8,896 um2 of standard cells at 56% of the core
# less the 14,236 um2 of macros, 4:3, with the row margins north and south
[[goal]]
figure = "die_area_um2"
max = 30900
