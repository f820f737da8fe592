kind = "block"
kit = "asap7"
# twice the planned size of 60,000 cells, since synthesis settings alone move the count by half
cells = 120000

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
name = "cfg_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_s*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
# the top's share of the 3% static drop per rail; the slice takes 0.6%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.0

[[goal]]
figure = "bench_commands_per_cycle"
min = 6.4

[[goal]]
figure = "bench_ack_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 120392
