# IHP SG13G2 derivative with upset protection: the product's function with a voted control path and
# a corrected table, on the copy of the RTL, testbench, model and cases that make eco-source ECO=seu
# builds from the patches in seu/
include = "signoff/met_ihp_seu.limits.toml"
design = "designs/met_ihp_seu.json"

[files]
synth = "build/met_ihp_seu/synth/bruchsal_met.v"
def = "build/met_ihp_seu/final/bruchsal_met.def"
gds = "build/met_ihp_seu/final/bruchsal_met.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

# reset and scan ports in func
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 50.0]

# every port in shift, at the func shares
[[timing.port]]
name = ["tower_ready"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tower_*", "rst_n", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["result_stall"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_pct = [0.0, 50.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan registers after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"

# The product's testbench and cases, unchanged: the ports and every result and read-back stay as
# the product's, with addresses 74 and 75 reading zero while nothing is injected.
[[extra_bench]]
top = "met_tb"
files = ["tb/met_tb.sv"]
plusargs = ["+test=directed", "+test=threshold", "+test=random", "+test=random_stalls", "+test=random_gaps",
  "+test=workload", "+test=stalls", "+test=stall_patterns", "+test=config", "+test=reset", "+test=reset_stall",
  "+test=framing"]
timescale = "1ns/1ps"

# a tower of 1023 whose block sum is below the threshold, through the main bench
[[extra_bench]]
top = "met_tb"
files = ["build/seu/tb/met_tb.sv"]
plusargs = ["+test=saturated_tower"]
timescale = "1ns/1ps"

# resets under a held stall, from the interface alone
[[extra_bench]]
top = "reset_stall_tb"
files = ["tests/cases/reset_stall_vectors.sv", "tests/reset_stall_tb.sv"]
plusargs = ["+case=read", "+case=read +release=1", "+case=result", "+case=result +release=1"]
timescale = "1ns/1ps"

# design hazards of the product, planted in the derivative's copy
[[fault]]
patch = "seu/faults/late_stall.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/ready_without_reset.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/stale_lane_bank.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/next_event_tag.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/write_in_reset.patch"
fails = "bench"

# A tower of 1023 below the threshold made hard, as release 1.3 did: the directed event fails
[[fault]]
name = "saturated_tower_hard"
build = "sed -i -e 's/stage2_hard <= stage1_hard;/stage2_hard <= stage1_hard | (\\&stage1_energy);/' -e 's/stage2_weight <= stage1_hard ?/stage2_weight <= stage1_hard | (\\&stage1_energy) ?/' build/seu/rtl/window_lane.sv"
command = "make check-saturated-tower LEVEL=met_ihp_seu CHECK_THREADS=1"
says = "SATURATED TOWER FAIL"

# The input state is one voted register whose reset sets every field, so the lost reset of
# held_valid becomes an undefined reset value. Only the reset runs from random start states see it.
[[fault]]
name = "lost_valid_reset"
build = "sed -i \"s/column_count: '0, default: 1'b0}/held_valid: 1'bx, column_count: '0, default: 1'b0}/\" build/seu/rtl/stream_input.sv"
command = "make check-random-start LEVEL=met_ihp_seu CHECK_THREADS=1"
says = "RANDOM START FAIL"

# protection faults, each caught by the protection run
[[fault]]
patch = "seu/faults/vote_one_copy.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/dropped_correction.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/lost_writeback.patch"
fails = "bench"

[[fault]]
patch = "seu/faults/mismatch_not_counted.patch"
fails = "bench"

# the product's timing goals, and the derivative's power goal
[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0403

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0403
