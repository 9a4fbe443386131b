# Ijiraq-FLT lookup slice: the specification's limits.
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the 21,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% static drop per rail; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.5, fakeregfile_128x64 = 1.5 }

# Core clock 1.06 GHz in the functional mode, 100 MHz scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
