# Solver partition
kind = "block"
kit = "asap7"
cells = 48000                  # twice the solver's estimate of 24,000

[limits]
ir_drop_pct = 1.0              # the solver's share of the 3% core limit; the top grid has 2%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0172             # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

[[goal]]
figure = "die_area_um2"        # frozen outline, 54% partition utilization
max = 19200
