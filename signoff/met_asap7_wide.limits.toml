# Bruchsal-MET, ASAP7 derivative for a wider link receiver (level met_asap7_wide): the specification's limits
kind = "block"
kit = "asap7"
cells = 24400                  # planned size after trial synthesis (18,282 cells); the size check allows 1.5 times

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the grid

# functional clock: 1.0 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# outline: box 89.316 um high (the product's), the notch two thirds of its width and half its
# height; the width fixed as the product's side was, from the trial synthesis's cell area at 58%
# of the snapped L core: 100.872 um, box 100.872 x 89.316 = 9,009.48 um2; one step of two sites
# either way (9.65 um2) for the notch's snapping
[[goal]]
figure = "die_area_um2"
min = 8999.0
max = 9020.0
