# Bruchsal-MET, ASAP7 product, speed grade 1.12 GHz (28 x 40 MHz): the specification's limits
kind = "block"
kit = "asap7"
cells = 24400                  # planned size after trial synthesis (18,282 cells); the size check allows 1.5 times

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

# functional clock: 1.12 GHz at SS, 0.63 V, 100 C; 1/1.12 GHz = 0.892857 ns, rounded down to 0.1 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ready is timed by the adjacent link receiver
[[timing.port]]
name = ["tower_ready"]
modes = ["func"]
output_pct = [0.0, 45.0]

# tower stream from the adjacent link receiver
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

# registered downstream stall from the merger
[[timing.port]]
name = ["result_stall"]
modes = ["func"]
input_pct = [0.0, 50.0]

# result stream to the merger across the die
[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_pct = [0.0, 55.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained run, random stall on a tenth of cycles: 224 cycles an event net of stalls
[[goal]]
figure = "bench_event_cycles_max"
max = 224

[[goal]]
figure = "bench_event_cycles_min"
min = 224

# first header word to result word, net of frozen cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 240

# the ASAP7 product's outline, fixed at RTL freeze: 58% of the L-shaped core, bounding box 89.316 um square
[[goal]]
figure = "die_area_um2"
min = 7977.0
max = 7978.0
