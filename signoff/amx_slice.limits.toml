kind = "block"
kit = "asap7"
# twice the planned size of 21,000 cells, since synthesis settings alone move the count by half
cells = 42000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "fab_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pc_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
# the slice's share of the 3% static drop per rail; the top takes 2.4%
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 8464
