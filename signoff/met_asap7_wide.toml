# ASAP7 derivative for a wider link receiver: the product's RTL laid out afresh in a box of
# 100.872 x 89.316 um with a notch of two thirds of its width
include = "signoff/met_asap7_wide.limits.toml"
design = "designs/met_asap7_wide.json"

[files]
synth = "build/met_asap7_wide/synth/bruchsal_met.v"
def = "build/met_asap7_wide/final/bruchsal_met.def"
gds = "build/met_asap7_wide/final/bruchsal_met.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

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

# Goals of release 1.3: release 1.2's timing goals, and the workload power that keeps nine
# instances within the chip's 46.08 mW
[[goal]]
figure = "power_mw"
max = 5.12

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.03

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00755

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00755

[power]
workload = "test=workload"

# a tower of 1023 whose block sum is below the threshold
[[extra_bench]]
top = "met_tb"
files = ["tb/met_tb.sv"]
plusargs = ["+test=saturated_tower"]
timescale = "1ns/1ps"

# resets under a held stall, from the interface alone
[[extra_bench]]
top = "reset_stall_tb"
files = ["tests/cases/reset_stall_vectors.sv", "tests/reset_stall_tb.sv"]
plusargs = ["+case=read", "+case=read +release=1", "+case=result", "+case=result +release=1"]
timescale = "1ns/1ps"

# design hazards, each caught by the testbench
[[fault]]
patch = "tests/faults/late_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_lane_bank.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_event_tag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_in_reset.patch"
fails = "bench"

# A tower of 1023 below the threshold made hard, as release 1.3 did: the directed event fails
[[fault]]
name = "saturated_tower_hard"
build = "patch -p1 --batch --no-backup-if-mismatch < eco/saturated_hard/rtl.patch"
command = "make check-saturated-tower LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "SATURATED TOWER FAIL"

[[fault]]
name = "lost_valid_reset"
build = "sed -i \"/held_valid <= 1'b0;/d\" rtl/stream_input.sv"
command = "make check-random-start LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "RANDOM START FAIL"

# broken inputs of the own checks
[[fault]]
name = "crossed_scan_inputs"
build = "sh tests/faults/cross_scan_inputs.sh met_asap7_wide"
command = "make check-scan LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "SCAN SHIFT FAIL"
needs = ["build/met_asap7_wide/final/bruchsal_met.v"]

[[fault]]
name = "ready_reset_cut"
build = "tclsh tests/cases/bad_netlist.tcl hold build/met_asap7_wide/synth/bruchsal_met.v build/met_asap7_wide/synth/bruchsal_met.v 'u_stream_input.ready_q$_SDFF_PP0_'"
command = "make check-xcheck LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "XCHECK FAIL"
needs = ["build/met_asap7_wide/synth/bruchsal_met.v", "build/met_asap7_wide/final/bruchsal_met.v"]

[[fault]]
name = "slvt_over_share"
build = "cp tests/cases/bad_slvt_share.def build/met_asap7_wide/final/bruchsal_met.def"
command = "make check-slvt LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "SLVT SHARE FAIL"
needs = ["build/met_asap7_wide/final/bruchsal_met.def"]

[[fault]]
name = "result_pin_west"
build = "python3 tests/faults/move_pin.py build/met_asap7_wide/place/bruchsal_met.def 'result_data[0]'"
command = "python3 checks/floorplan.py met_asap7_wide"
says = "FAIL pin sides"
needs = ["build/met_asap7_wide/place/bruchsal_met.def", "build/met_asap7_wide/flow/results/asap7/bruchsal_met/base/1_2_yosys.v"]

[[fault]]
name = "notch_pin_in_lef"
build = "python3 tests/cases/bad_lef.py pin build/met_asap7_wide/handoff/bruchsal_met.lef build/met_asap7_wide/handoff/bruchsal_met.lef"
command = "make check-lef LEVEL=met_asap7_wide"
says = "LEF OUTLINE FAIL"

[[fault]]
name = "moved_view_arc"
build = "tclsh tests/cases/bad_view.tcl build/met_asap7_wide/handoff/bruchsal_met_slow.lib build/met_asap7_wide/handoff/bruchsal_met_slow.lib tower_valid setup_rising 100"
command = "make check-views LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "TIMING VIEW FAIL"
needs = ["build/met_asap7_wide/final/bruchsal_met.v", "build/met_asap7_wide/final/bruchsal_met.spef", "build/met_asap7_wide/handoff/bruchsal_met.spef", "build/met_asap7_wide/handoff/bruchsal_met_slow.lib", "build/met_asap7_wide/handoff/bruchsal_met_typical.lib", "build/met_asap7_wide/handoff/bruchsal_met_fast.lib"]

[[fault]]
name = "dropped_spare_cluster"
build = "sh tests/faults/drop_spare_cluster.sh met_asap7_wide"
command = "make check-spares LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "SPARES FAIL"
needs = ["build/met_asap7_wide/final/bruchsal_met.def", "build/met_asap7_wide/final/bruchsal_met.odb", "build/met_asap7_wide/spares/inserted.txt", "build/met_asap7_wide/scan/chains.txt"]
