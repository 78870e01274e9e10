# Bruchsal-MET, IHP SG13G2 derivative with upset protection (level met_ihp_seu): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # the product's planned 33,000 plus about 3,000 for the protection; the size check allows 1.5 times

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# functional clock: 200 MHz at slow, 1.08 V, 125 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.050, 0.150]

# scan shift at 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.150]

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
driver = "sg13g2_buf_2"
load_ff = 15.0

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

# outline fixed at RTL freeze: 58% of the L-shaped core from the frozen netlist's 612,993 um2,
# bounding box 1,216.32 um square (1,479,434 um2); the next snapped sides, 1,215.36 and 1,217.28 um,
# give 1,477,100 and 1,481,771 um2 and lie outside
[[goal]]
figure = "die_area_um2"
min = 1479100.0
max = 1479800.0
