# Checks of what sign-off does not measure, on the final layout once it exists and on the
# placed one until then (make checks LEVEL=met_ihp)

POPPY ?= poppy
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3
CHECK_THREADS ?= 4

# With VARIANT=NAME the checks read a metal-only ECO's variant and its hand-off views.
CHECKS_DIR = build/checks/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
CHECK_LAYOUT_DIR = $(HANDOFF_SOURCE)
CHAINS_FILE = $(HANDOFF_CHAINS)

CHECK_DEF = $(firstword $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).def) $(PLACED_DEF))
CHECK_SPEF = $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).spef)
CHECK_GDS = $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).gds)
CHECK_FINAL_NETLIST = $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).v)
CHECK_LEFS = $(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)
CHECK_FAST_CORNER = $(shell echo $(lastword $(call orfs_variable,CORNERS)) | tr a-z A-Z)

# Cell models
# The ASAP7 platform ships behavioural models of its RVT cells only. LVT and SLVT cells do the
# same, so the simulated copy of a netlist names each cell by its RVT twin. Fill, tap and decap
# cells have no ports and some have no model, so the copy leaves them out. dff.v repeats
# models of the sequential file and is left out too.
CELL_MODELS_asap7 = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
CELL_MODELS_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
CELL_MODELS = $(CELL_MODELS_$(KIT))
sim_copy = sed -E -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' -e '/^\s*\S+\s+\S+\s*\(\);$$/d' $(1) > $(2)

SLVT_LIMIT_PERCENT = 25

CHECKS_asap7 = check-scan check-xcheck check-random-start check-slvt check-views check-lef check-hold-buffers check-reset-stall \
  check-spares
CHECKS_ihp = check-scan check-xcheck check-random-start check-tm2 check-views check-lef check-reset-stall check-spares
# The derivative with upset protection adds the product's bench on its RTL, the separation of
# its protected registers and the upset benches on the RTL and on the netlist. The levels that
# once classified a tower of 1023 as hard run the directed event of such a tower.
CHECKS_met_ihp_seu = check-locked-bench check-separation check-upsets check-upsets-netlist check-saturated-tower
CHECKS_met_asap7_1120 = check-saturated-tower
CHECKS_met_asap7_wide = check-saturated-tower

.PHONY: checks check-locked-bench check-saturated-tower check-separation separation-demo check-scan check-eco-scan check-xcheck check-random-start check-slvt check-tm2 check-views check-lef checks-demo random-start-demo \
  check-reset-stall reset-stall-demo reset-stall-demo-run check-spares spare-inputs spares-demo

# Every check of the level runs before the verdict.
checks:
	@failed=""; for check in $(CHECKS_$(KIT)) $(CHECKS_$(LEVEL)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; echo "CHECKS PASS: $(CHECKS_$(KIT)) $(CHECKS_$(LEVEL))"

# Simulator run that must end on its PASS line: bench, files, log, plusargs
define simulate
	@mkdir -p $(dir $(3))
	$(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top $(1) tests/$(1).sv $(2) $(4) > $(3) 2>&1 \
	  || { grep -v "warning:" $(3) | tail -20; echo "FAIL: $(1), see $(3)"; exit 1; }
	@grep -H " PASS: " $(3)
endef

# Scan shift through every chain
# The chains are stitched after global placement, so the synthesized netlist has none. Until
# the final netlist exists, one is written from the layout's DEF.
SCAN_LAYOUT = $(firstword $(CHECK_FINAL_NETLIST) $(CHECK_DEF))

# A placement run rewrites the chain table before the layout is written again, so a table
# newer than the layout belongs to another layout.
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(CHAINS_FILE) || { echo "SCAN SHIFT FAIL: no chain table $(CHAINS_FILE)"; exit 1; }
	@test -f $(SCAN_LAYOUT) || { echo "SCAN SHIFT FAIL: no layout $(SCAN_LAYOUT)"; exit 1; }
	@test ! $(CHAINS_FILE) -nt $(SCAN_LAYOUT) \
	  || { echo "SCAN SHIFT FAIL: $(CHAINS_FILE) is newer than $(SCAN_LAYOUT), which is out of date"; exit 1; }
	@if [ -n "$(CHECK_FINAL_NETLIST)" ]; then cp $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/scan/layout.v; else \
	  LEF_FILES="$(CHECK_LEFS)" LAYOUT_DEF=$(CHECK_DEF) NETLIST_OUT=$(CHECKS_DIR)/scan/layout.v \
	  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/write_netlist.tcl \
	    > $(CHECKS_DIR)/scan/write_netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/scan/write_netlist.log; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }; fi
	$(call sim_copy,$(CHECKS_DIR)/scan/layout.v,$(CHECKS_DIR)/scan/simulated.v)
	$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan/simulated.v $(CELL_MODELS),$(CHECKS_DIR)/scan/sim.log,+chains=$(CHAINS_FILE))

# Scan shift through every chain of a metal-only ECO's variant (make check-eco-scan ECO=NAME),
# with the chain table that the ECO stage traced in the variant's netlist
ECO_VARIANT_DIR = $(BUILD)/eco/$(ECO)
ECO_SCAN_DIR = $(CHECKS_DIR)/eco_$(ECO)/scan

check-eco-scan:
	@test -n "$(ECO)" || { echo "SCAN SHIFT FAIL: give ECO=NAME"; exit 1; }
	@test -f $(ECO_VARIANT_DIR)/$(TOP).v -a -f $(ECO_VARIANT_DIR)/chains.txt \
	  || { echo "SCAN SHIFT FAIL: no netlist or chain table in $(ECO_VARIANT_DIR) (make eco ECO=$(ECO))"; exit 1; }
	@mkdir -p $(ECO_SCAN_DIR)
	$(call sim_copy,$(ECO_VARIANT_DIR)/$(TOP).v,$(ECO_SCAN_DIR)/simulated.v)
	$(call simulate,scan_shift_tb,$(ECO_SCAN_DIR)/simulated.v $(CELL_MODELS),$(ECO_SCAN_DIR)/sim.log,+chains=$(ECO_VARIANT_DIR)/chains.txt)

# Locked testbench on a functional ECO's netlist (make eco-bench-scan)
# Each run goes once on the locked cases from the root and once from the scan's folder, whose
# tests/cases holds copies with the ECO's expected words, because the testbench stops at its
# twentieth error. A run that fails is kept, since the scan judges the logs. Runs, period
ECO_BENCH_NETLIST ?= $(ECO_VARIANT_DIR)/$(TOP).v
ECO_BENCH_DIR = $(CHECKS_DIR)/eco_$(ECO)/bench

define eco_bench_runs
	@test -f $(ECO_BENCH_NETLIST) || { echo "ECO BENCH SCAN FAIL: no netlist $(ECO_BENCH_NETLIST)"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/locked
	$(call sim_copy,$(ECO_BENCH_NETLIST),$(ECO_BENCH_DIR)/simulated.v)
	@for side in locked complete; do for run in $(1); do \
	  out=$(abspath $(ECO_BENCH_DIR))/$$side; \
	  case $$side in locked) home=$(CURDIR);; *) home=$$out;; esac; \
	  start=$$(date +%s.%N); \
	  ( cd $$home && $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top met_tb \
	    $(abspath tb/met_tb.sv tests/result_recorder.sv $(ECO_BENCH_DIR)/simulated.v) $(CELL_MODELS) \
	    +test=$$run +period_ns=$(2) +result_words=$$out/$$run.words ) > $$out/$$run.log 2>&1; status=$$?; \
	  echo "$$status $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")" > $$out/$$run.status; \
	  echo "$$side $$run: exit $$status, $$(grep -h "^BENCH " $$out/$$run.log | tail -1)"; done; done
endef

# Four-state run from power-up on the RTL, the synthesized netlist and the final netlist
check-xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call simulate,xcheck_tb,$(RTL_FILES) $(CELL_MODELS),$(CHECKS_DIR)/xcheck/rtl.log,)
	$(call sim_copy,$(NETLIST),$(CHECKS_DIR)/xcheck/synth.v)
	$(call simulate,xcheck_tb,$(CHECKS_DIR)/xcheck/synth.v $(CELL_MODELS),$(CHECKS_DIR)/xcheck/synth.log,)
	$(if $(CHECK_FINAL_NETLIST),$(call sim_copy,$(CHECK_FINAL_NETLIST),$(CHECKS_DIR)/xcheck/final.v))
	$(if $(CHECK_FINAL_NETLIST),$(call simulate,xcheck_tb,$(CHECKS_DIR)/xcheck/final.v $(CELL_MODELS),$(CHECKS_DIR)/xcheck/final.log,))

# Reset runs from random start states
# The testbench's reset runs on the RTL, with every register of the block drawn at random
# before a first reset of the minimum two cycles: RTL files, log folder, start states
RANDOM_STARTS = 1 2 3
RANDOM_START_RUNS = reset reset_stall framing

define random_start_runs
	@mkdir -p $(2)
	@failed=""; for start in $(3); do for run in $(RANDOM_START_RUNS); do \
	  log=$(2)/$$run.$$start.log; \
	  $(POPPY) sim --threads $(CHECK_THREADS) --top met_tb --two-state=random:$$start --two-state-module $(TOP) \
	    $(1) $(CELL_MODELS) tb/met_tb.sv +test=$$run +initial_reset=2 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "$$run from start $$start: pass"; \
	  else echo "$$run from start $$start: fail, see $$log"; failed="$$failed $$run/$$start"; fi; done; done; \
	if [ -n "$$failed" ]; then echo "RANDOM START FAIL:$$failed"; exit 1; fi; \
	echo "RANDOM START PASS: $(words $(RANDOM_START_RUNS)) reset runs from $(words $(3)) random start states"
endef

check-random-start:
	$(call random_start_runs,$(RTL_FILES),$(CHECKS_DIR)/random_start,$(RANDOM_STARTS))

# Resets under a held stall
# The second testbench on the RTL, one run for each plusargs entry of its sign-off
# configuration, commas standing for spaces: RTL files, log folder
RESET_STALL_RUNS = case=read case=read,release=1 case=result case=result,release=1

define reset_stall_runs
	@mkdir -p $(2)
	@failed=""; for run in $(RESET_STALL_RUNS); do \
	  log=$(2)/$$run.log; \
	  $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top reset_stall_tb $(1) $(CELL_MODELS) \
	    tests/cases/reset_stall_vectors.sv tests/reset_stall_tb.sv +$$(echo $$run | sed 's/,/ +/g') > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$$run: pass"; \
	  else grep -h "BENCH FAIL" $$log; echo "$$run: fail, see $$log"; failed="$$failed $$run"; fi; done; \
	if [ -n "$$failed" ]; then echo "RESET STALL FAIL:$$failed"; exit 1; fi; \
	echo "RESET STALL PASS: $(words $(RESET_STALL_RUNS)) runs"
endef

check-reset-stall:
	$(call reset_stall_runs,$(RTL_FILES),$(CHECKS_DIR)/reset_stall)

# The product's testbench and cases, unchanged, on a level with a patched copy of its own
# (make check-locked-bench LEVEL=met_ihp_seu): every run must end on BENCH PASS. The sign-off runs
# this bench only for coverage and mutants, so its verdict is the project's.
LOCKED_BENCH = tb/met_tb.sv
LOCKED_BENCH_RUNS = directed threshold random random_stalls random_gaps workload stalls stall_patterns config \
  reset reset_stall framing
LOCKED_BENCH_PERIOD = $(call design_field,d["clocks"][0]["period_ns"])

check-locked-bench:
	@test -f $(LOCKED_BENCH) || { echo "LOCKED BENCH FAIL: no $(LOCKED_BENCH)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/locked_bench
	@failed=""; for run in $(LOCKED_BENCH_RUNS); do \
	  log=$(CHECKS_DIR)/locked_bench/$$run.log; \
	  $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top met_tb $(RTL_FILES) $(CELL_MODELS) $(LOCKED_BENCH) \
	    +test=$$run +period_ns=$(LOCKED_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "$$run: pass"; \
	  else echo "$$run: fail, see $$log"; failed="$$failed $$run"; fi; done; \
	if [ -n "$$failed" ]; then echo "LOCKED BENCH FAIL:$$failed"; exit 1; fi; \
	echo "LOCKED BENCH PASS: $(words $(LOCKED_BENCH_RUNS)) runs of $(LOCKED_BENCH)"

# The directed event of a tower of 1023 below the threshold, which takes the soft weight, through
# the level's own bench and RTL (make check-saturated-tower LEVEL=met_asap7_wide)
SATURATED_TOWER_BENCH = $(call design_field," ".join(d["bench"]["files"]))

check-saturated-tower: $(RTL_FILES)
	@mkdir -p $(CHECKS_DIR)/saturated_tower
	@log=$(CHECKS_DIR)/saturated_tower/run.log; \
	$(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top met_tb $(RTL_FILES) $(CELL_MODELS) $(SATURATED_TOWER_BENCH) \
	  +test=saturated_tower +period_ns=$(LOCKED_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  echo "SATURATED TOWER PASS: $(SATURATED_TOWER_BENCH) +test=saturated_tower"; \
	else grep -h -A2 "result mismatch" $$log; echo "SATURATED TOWER FAIL: see $$log"; exit 1; fi

# Separation of the registers and latches that one strike must not upset together, on the final
# DEF once it exists and on the placed one until then; the demonstration moves one copy next to
# another in a copy of that DEF, and the check must fail there.
SEPARATION_READ_STEPS = --read-step u_config_store.group_entry:30 --read-step u_config_store.read_word:30

check-separation:
	@mkdir -p $(CHECKS_DIR)/separation
	$(PYTHON_EXE) checks/separation.py $(CHECK_DEF) --lef $(CHECK_LEFS) $(SEPARATION_READ_STEPS) \
	  > $(CHECKS_DIR)/separation/report.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/separation/report.txt; exit $$status

separation-demo:
	@mkdir -p $(CHECKS_DIR)/separation
	$(PYTHON_EXE) tests/cases/bad_separation.py $(CHECK_DEF) $(CHECKS_DIR)/separation/abutting.def $(CHECK_LEFS)
	! $(PYTHON_EXE) checks/separation.py $(CHECKS_DIR)/separation/abutting.def --lef $(CHECK_LEFS) $(SEPARATION_READ_STEPS) \
	  > $(CHECKS_DIR)/separation/demo.txt 2>&1
	@grep "^SEPARATION FAIL" $(CHECKS_DIR)/separation/demo.txt

# SLVT share of the placed cells (ASAP7)
check-slvt:
	@test "$(KIT)" = asap7 || { echo "SLVT SHARE FAIL: $(LEVEL) is not an ASAP7 level"; exit 1; }
	tclsh checks/slvt_share.tcl $(CHECK_DEF) $(SLVT_LIMIT_PERCENT)

# TopMetal2 spacing (IHP), on the GDS once it exists
check-tm2:
	@test "$(KIT)" = ihp || { echo "TM2 SPACING FAIL: $(LEVEL) is not an IHP level"; exit 1; }
	$(PYTHON_EXE) checks/tm2_spacing.py $(firstword $(CHECK_GDS) $(CHECK_DEF)) \
	  $(addprefix --lef ,$(CHECK_LEFS))

# Liberty views against the flat layout
# Each hand-off view is timed at its own corner beside the final netlist with its SPEF, both
# from the flow SDC without port drivers, as the views are written. The bars leave room for
# the timers' own table lookups.
VIEW_BAR_PERCENT = 2
VIEW_BAR_PS_asap7 = 5
VIEW_BAR_PS_ihp = 20
VIEW_LIBRARY_CORNER_slow = $(SLOW_CORNER)
VIEW_LIBRARY_CORNER_typical = $(shell echo $(call orfs_variable,TYPICAL_CORNER) | tr a-z A-Z)
VIEW_LIBRARY_CORNER_fast = $(CHECK_FAST_CORNER)

# SPEF of each view: the hand-off set's file of its corner, or the final SPEF for every
# corner while the hand-off set has none
CHECK_VIEW_SPEFS_asap7 = slow:$(TOP).spef typical:$(TOP).spef fast:$(TOP).spef
CHECK_VIEW_SPEFS_ihp = slow:$(TOP)_rcmax.spef typical:$(TOP)_rcnom.spef fast:$(TOP)_rcmin.spef
HANDOFF_SPEFS = $(wildcard $(addprefix $(HANDOFF_DIR)/,$(sort $(foreach pair,$(CHECK_VIEW_SPEFS_$(KIT)),$(lastword $(subst :, ,$(pair)))))))
view_spef = $(if $(HANDOFF_SPEFS),$(HANDOFF_DIR)/$(patsubst $(1):%,%,$(filter $(1):%,$(CHECK_VIEW_SPEFS_$(KIT)))),$(CHECK_LAYOUT_DIR)/$(TOP).spef)

# One view: its name, its Liberty, the log, whose folder takes the timer's files too
define view_run
	( LIB_FILES="$(call orfs_variable,$(VIEW_LIBRARY_CORNER_$(1))_LIB_FILES)" VIEW_LIB=$(2) VIEW_NAME=$(1) \
	  NETLIST=$(CHECK_LAYOUT_DIR)/$(TOP).v SPEF=$(call view_spef,$(1)) TIMING_SDC=$(FLOW_SDC) WORK_DIR=$(dir $(3)) \
	  BAR_PERCENT=$(VIEW_BAR_PERCENT) BAR_PS=$(VIEW_BAR_PS_$(KIT)) \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit checks/view_timing.tcl > $(3) 2>&1; \
	  status=$$?; grep "^Corner \|^Bar: " $(3); grep " over$$" $(3) | head -20; \
	  grep "^TIMING VIEW" $(3) || echo "TIMING VIEW FAIL: $(1): no verdict, see $(3)"; exit $$status )
endef

# All three corners run before the verdict.
check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@failed=""; \
	  $(call view_run,slow,$(HANDOFF_DIR)/$(TOP)_slow.lib,$(CHECKS_DIR)/views/slow.log) || failed="$$failed slow"; \
	  $(call view_run,typical,$(HANDOFF_DIR)/$(TOP)_typical.lib,$(CHECKS_DIR)/views/typical.log) || failed="$$failed typical"; \
	  $(call view_run,fast,$(HANDOFF_DIR)/$(TOP)_fast.lib,$(CHECKS_DIR)/views/fast.log) || failed="$$failed fast"; \
	  if [ -n "$$failed" ]; then echo "TIMING VIEW FAIL:$$failed, see $(CHECKS_DIR)/views"; exit 1; fi; \
	  echo "TIMING VIEW PASS: slow, typical and fast"

# Spare cells against their insertion record and the flow's spare settings
# The DEF writes a locked cell as FIXED, so the placement status of each spare is read from
# the layout database beside it.
SPARE_SETTINGS = SPARE_CLUSTERS SPARE_MIX SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_HIGH_PINS SPARE_TIE_FANOUT \
  SPARE_TIE_RESERVE SPARE_CLOCK_GATES SPARE_MAX_DISTANCE_UM SPARES_FILE
SPARES_DIR = $(CHECKS_DIR)/spares
CHECK_DB = $(if $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).def),$(CHECK_LAYOUT_DIR)/$(TOP).odb,$(RESULTS)/3_place.odb)
SPARE_CHECK = python3 checks/spares.py --lef $(CHECK_LEFS) --chains $(CHAINS_FILE) \
  --settings $(SPARES_DIR)/settings.txt --status $(SPARES_DIR)/status.txt

# A metal-only ECO's variant, and a level built on one, keep the spare table beside the DEF.
# The check then holds the spares that the table marks used to their record and place alone.
SPARE_STATES = $(if $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).def),$(wildcard $(CHECK_LAYOUT_DIR)/spares.txt))
SPARE_STATES_OPTION = $(addprefix --states ,$(SPARE_STATES))

spare-inputs:
	@mkdir -p $(SPARES_DIR)
	@$(ORFS) $(addprefix print-,$(SPARE_SETTINGS)) > $(SPARES_DIR)/settings.txt \
	  || { echo "SPARES FAIL: the flow's spare settings cannot be read"; exit 1; }
	@LAYOUT_DB=$(CHECK_DB) STATUS_OUT=$(SPARES_DIR)/status.txt \
	  $(LAYPNR) -exit -threads $(CHECK_THREADS) checks/spare_status.tcl > $(SPARES_DIR)/status.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/status.log; echo "SPARES FAIL: no placement status from $(CHECK_DB)"; exit 1; }

check-spares: spare-inputs
	@$(SPARE_CHECK) $(SPARE_STATES_OPTION) --def $(CHECK_DEF) > $(SPARES_DIR)/report.txt 2>&1; status=$$?; \
	  cat $(SPARES_DIR)/report.txt; exit $$status

# L outline of the hand-off LEF
check-lef:
	$(PYTHON_EXE) checks/lef_outline.py $(HANDOFF_DIR)/$(TOP).lef

# Failure demonstrations
# Each check runs on a broken input and must fail with its FAIL line.
DEMO_DIR = build/checks/demo/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
chain_flop = $(shell awk '$$1 == "flop" && $$2 == $(1) && $$3 == $(2) { print $$4 }' $(CHAINS_FILE))
scan_in_pin = $(shell awk '$$1 == "flop" { print $$6; exit }' $(CHAINS_FILE))
expect_fail = grep -h "FAIL" $(1) || { echo "$(1): the broken input was not caught"; exit 1; }

# The RTL faults go into a copy of the files that designs/LEVEL.json lists, each under its own
# path in the copy's folder, so a level built from a patched copy has its faults planted there.
define copy_level_rtl
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(RTL_FILES); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file || exit 1; done
endef
level_rtl_file = $(filter %/$(1),$(RTL_FILES))

# A planted fault that leaves its file unchanged stops the demonstration: folder, file name
define expect_changed
	@! cmp -s $(1)/$(call level_rtl_file,$(2)) $(call level_rtl_file,$(2)) \
	  || { echo "$(1)/$(call level_rtl_file,$(2)): the fault was not planted"; exit 1; }
endef

# Register whose reset the four-state demonstration cuts, and the random-start fault as a sed
# command on stream_input.sv. The derivative with upset protection keeps tower_ready's register
# as bit 17 of the input state in three copies, whose vote would hide a single copy's X, and takes
# held_valid's reset from the state's reset value.
XCHECK_DEMO_REGISTERS = u_stream_input.ready_q$$_SDFF_PP0_
XCHECK_DEMO_REGISTERS_met_ihp_seu = $(foreach copy,0 1 2,u_stream_input.u_input_state.g_replica[$(copy)].bits[17]$$_DFF_P_)
RANDOM_START_FAULT = /held_valid <= 1'b0;/d
RANDOM_START_FAULT_met_ihp_seu = s/column_count: '0, default: 1'b0}/held_valid: 1'bx, column_count: '0, default: 1'b0}/
RANDOM_START_DEMO_DIR = $(DEMO_DIR)/random_start_rtl

checks-demo: check-scan $(RTL_FILES)
	@mkdir -p $(DEMO_DIR)/views
	@echo "Scan: two scan inputs crossed between chains 1 and 3"
	tclsh tests/cases/bad_netlist.tcl swap $(CHECKS_DIR)/scan/simulated.v $(DEMO_DIR)/bad_scan.v $(scan_in_pin) \
	  '$(call chain_flop,1,100)' '$(call chain_flop,3,100)'
	! $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top scan_shift_tb tests/scan_shift_tb.sv \
	  $(DEMO_DIR)/bad_scan.v $(CELL_MODELS) +chains=$(CHAINS_FILE) > $(DEMO_DIR)/scan.log 2>&1
	@$(call expect_fail,$(DEMO_DIR)/scan.log)
	@echo "Four-state: the reset of the tower_ready register cut"
	$(call sim_copy,$(NETLIST),$(DEMO_DIR)/bad_ready.v)
	@for register in $(foreach register,$(or $(XCHECK_DEMO_REGISTERS_$(LEVEL)),$(XCHECK_DEMO_REGISTERS)),'$(register)'); do \
	  tclsh tests/cases/bad_netlist.tcl hold $(DEMO_DIR)/bad_ready.v $(DEMO_DIR)/bad_ready.v "$$register" || exit 1; done
	! $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top xcheck_tb tests/xcheck_tb.sv \
	  $(DEMO_DIR)/bad_ready.v $(CELL_MODELS) > $(DEMO_DIR)/xcheck.log 2>&1
	@$(call expect_fail,$(DEMO_DIR)/xcheck.log)
ifeq ($(KIT),asap7)
	@echo "SLVT share: two of six cells SLVT"
	! tclsh checks/slvt_share.tcl tests/cases/bad_slvt_share.def $(SLVT_LIMIT_PERCENT) > $(DEMO_DIR)/slvt.log 2>&1
	@$(call expect_fail,$(DEMO_DIR)/slvt.log)
else
	@echo "TopMetal2 spacing: wide lines 3 um apart"
	$(PYTHON_EXE) tests/cases/bad_tm2_lines.py $(DEMO_DIR)/bad_tm2_lines.gds
	! $(PYTHON_EXE) checks/tm2_spacing.py $(DEMO_DIR)/bad_tm2_lines.gds > $(DEMO_DIR)/tm2.log 2>&1
	@$(call expect_fail,$(DEMO_DIR)/tm2.log)
endif
	@echo "Random start: the reset of the input register's valid flag lost"
	$(call copy_level_rtl,$(RANDOM_START_DEMO_DIR))
	sed -i "$(or $(RANDOM_START_FAULT_$(LEVEL)),$(RANDOM_START_FAULT))" $(RANDOM_START_DEMO_DIR)/$(call level_rtl_file,stream_input.sv)
	$(call expect_changed,$(RANDOM_START_DEMO_DIR),stream_input.sv)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) random-start-demo > $(DEMO_DIR)/random_start.log 2>&1
	@$(call expect_fail,$(DEMO_DIR)/random_start.log)
	@echo "Timing view: the setup arc of tower_valid 100 ps later in a copy of the slow view"
	tclsh tests/cases/bad_view.tcl $(HANDOFF_DIR)/$(TOP)_slow.lib $(DEMO_DIR)/views/bad_slow.lib tower_valid setup_rising 100
	@! $(call view_run,slow,$(DEMO_DIR)/views/bad_slow.lib,$(DEMO_DIR)/views/slow.log) > $(DEMO_DIR)/views.log 2>&1
	@grep -h "^tower_valid  *setup  *\(rise\|fall\) .* over$$" $(DEMO_DIR)/views/slow.log \
	  || { echo "$(DEMO_DIR)/views/slow.log: the moved arc was not caught"; exit 1; }
	@$(call expect_fail,$(DEMO_DIR)/views.log)
	@echo "LEF outline: a pin, an obstruction in the notch, and the outline cut to a rectangle"
	@for fault in pin obstruction rectangle; do \
	  $(PYTHON_EXE) tests/cases/bad_lef.py $$fault $(HANDOFF_DIR)/$(TOP).lef $(DEMO_DIR)/bad_lef_$$fault.lef || exit 1; \
	  ! $(PYTHON_EXE) checks/lef_outline.py $(DEMO_DIR)/bad_lef_$$fault.lef > $(DEMO_DIR)/lef_$$fault.log 2>&1 || exit 1; \
	  $(call expect_fail,$(DEMO_DIR)/lef_$$fault.log); done

# Spare cells, each fault in a copy of the layout's DEF: fault, cluster, line that the check must print
# The tie and output faults need an idle cluster, since an ECO may have left too few tie loads
# to move or put the inverter to use, so on a variant they go to the first cluster without a
# used spare.
SPARE_IDLE_CLUSTER = $(or $(if $(SPARE_STATES),$(shell awk '!/^\#/ && $$8 == "used" { used[$$4] = 1 } \
  !/^\#/ && $$4 ~ /^c[0-9]+$$/ && !($$4 in seen) { seen[$$4] = 1; order[++count] = $$4 } \
  END { for (i = 1; i <= count; i++) if (!(order[i] in used)) { print order[i]; exit } }' \
  $(SPARE_STATES))),c00)
SPARE_FAULTS = moved:c00:"FAIL placement: spare_c00_nand2_0 is at" \
  ninth_tie_load:$(SPARE_IDLE_CLUSTER):"FAIL ties: spare_$(SPARE_IDLE_CLUSTER)_tielo_[0-9]* has 9 loads" \
  loaded_output:$(SPARE_IDLE_CLUSTER):"FAIL outputs: spare_$(SPARE_IDLE_CLUSTER)_inv_0 drives 1 load" \
  dropped_cluster:c00:"FAIL count: cluster c00: [0-9]* of its spares missing"

spares-demo: spare-inputs
	@mkdir -p $(DEMO_DIR)/spares
	@for case in $(SPARE_FAULTS); do fault=$${case%%:*}; rest=$${case#*:}; cluster=$${rest%%:*}; line=$${rest#*:}; \
	  echo "Spare cells: $$fault"; \
	  python3 tests/cases/bad_spares.py $$fault $(CHECK_DEF) $(DEMO_DIR)/spares/$$fault.def $$cluster || exit 1; \
	  ! $(SPARE_CHECK) $(SPARE_STATES_OPTION) --def $(DEMO_DIR)/spares/$$fault.def > $(DEMO_DIR)/spares/$$fault.log 2>&1 \
	    || exit 1; \
	  grep -h "$$line" $(DEMO_DIR)/spares/$$fault.log \
	    || { echo "$(DEMO_DIR)/spares/$$fault.log: the fault was not caught as such"; exit 1; }; \
	  grep -h "^SPARES FAIL" $(DEMO_DIR)/spares/$$fault.log || { echo "$$fault: no verdict"; exit 1; }; done
ifneq ($(SPARE_STATES),)
	@echo "Spare cells: the first used spare marked free in a copy of the spare table"
	@awk '!/^#/ && $$8 == "used" && !done { $$8 = "free"; done = 1 } { print }' $(SPARE_STATES) \
	  > $(DEMO_DIR)/spares/freed_table.txt
	@! $(SPARE_CHECK) --states $(DEMO_DIR)/spares/freed_table.txt --def $(CHECK_DEF) \
	  > $(DEMO_DIR)/spares/freed_table.log 2>&1
	@grep -h "^FAIL table: .* is used in the layout and free in the spare table" $(DEMO_DIR)/spares/freed_table.log \
	  || { echo "$(DEMO_DIR)/spares/freed_table.log: the table was not caught as such"; exit 1; }
	@grep -h "^SPARES FAIL" $(DEMO_DIR)/spares/freed_table.log
endif

random-start-demo:
	$(call random_start_runs,$(addprefix $(RANDOM_START_DEMO_DIR)/,$(RTL_FILES)),$(DEMO_DIR)/random_start,1)

# The reset term taken out of the enable of the read-request gate, and out of that of the
# result-valid gate, in two copies of the level's RTL. The testbench must fail on each.
# The derivative with upset protection keeps these registers in three copies, whose gates open
# on the reset by themselves, so there the reset of the registers is also held off while the
# block is stalled, which is what the gate without its reset term does in the product.
RESET_STALL_DEMO_DIR = $(DEMO_DIR)/reset_stall
READ_REQUEST_FAULT = s/^\(  assign control_enable = .*\) | reset_active;$$/\1;/
READ_REQUEST_FAULT_met_ihp_seu = $(READ_REQUEST_FAULT); /) u_read_requests (/,/^  );/s/\.reset(reset_active)/.reset(reset_active \& run)/
RESULT_VALID_FAULT = s/^\(  assign valid_enable = .*\) | reset_active;$$/\1;/
RESULT_VALID_FAULT_met_ihp_seu = $(RESULT_VALID_FAULT); /^  triple_register u_valid (/,/^  );/s/\.reset(reset_active)/.reset(reset_active \& run)/

reset-stall-demo: $(RTL_FILES)
	@rm -rf $(RESET_STALL_DEMO_DIR)
	$(call copy_level_rtl,$(RESET_STALL_DEMO_DIR)/read_request)
	$(call copy_level_rtl,$(RESET_STALL_DEMO_DIR)/result_valid)
	sed -i '$(or $(READ_REQUEST_FAULT_$(LEVEL)),$(READ_REQUEST_FAULT))' \
	  $(RESET_STALL_DEMO_DIR)/read_request/$(call level_rtl_file,config_store.sv)
	sed -i '$(or $(RESULT_VALID_FAULT_$(LEVEL)),$(RESULT_VALID_FAULT))' \
	  $(RESET_STALL_DEMO_DIR)/result_valid/$(call level_rtl_file,result_output.sv)
	$(call expect_changed,$(RESET_STALL_DEMO_DIR)/read_request,config_store.sv)
	$(call expect_changed,$(RESET_STALL_DEMO_DIR)/result_valid,result_output.sv)
	@echo "Read-request gate without reset"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-stall-demo-run \
	  RESET_STALL_FAULT=read_request > $(RESET_STALL_DEMO_DIR)/read_request.log 2>&1
	@$(call expect_fail,$(RESET_STALL_DEMO_DIR)/read_request.log)
	@echo "Result-valid gate without reset"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-stall-demo-run \
	  RESET_STALL_FAULT=result_valid > $(RESET_STALL_DEMO_DIR)/result_valid.log 2>&1
	@$(call expect_fail,$(RESET_STALL_DEMO_DIR)/result_valid.log)

reset-stall-demo-run:
	$(call reset_stall_runs,$(addprefix $(RESET_STALL_DEMO_DIR)/$(RESET_STALL_FAULT)/,$(RTL_FILES)),$(RESET_STALL_DEMO_DIR)/$(RESET_STALL_FAULT))

# Upset bench (make check-upsets LEVEL=met_ihp_seu, UPSET_SHORT=1 for the short form of CI)
# The class table is generated from the elaborated RTL. The simulator runs the locked testbench
# and the upset bench as two tops, with a clock gate model whose enable latch can be flipped.
UPSET_DIR = build/upset/$(LEVEL)
UPSET_RULES = seu/upset/classes.txt
UPSET_TABLE = $(if $(filter met_ihp_seu,$(LEVEL)),seu/upset/register_classes.rst,$(UPSET_DIR)/register_classes.rst)
UPSET_RTL ?= $(RTL_FILES)
UPSET_TESTBENCH ?= $(call design_field," ".join(d["bench"]["files"]))
UPSET_JOBS = 4
UPSET_SIMULATE = $(POPPY) sim --threads 1 --build-threads 1 -nospecify --top met_tb --top upset_bench
UPSET_BENCH = seu/upset/sg13g2_slgcp_1.v $(UPSET_TESTBENCH) seu/upset/upset_bench.sv
UPSET_SEED ?= 1

.PHONY: upset-inventory check-upsets check-upsets-demo upset-demo-vote upset-demo-planted

define upset_bench
	@mkdir -p $(2)
	@$(PYTHON_EXE) seu/upset/inventory.py --rules $(UPSET_RULES) --out $(2)/inventory --rst $(3) --level $(LEVEL) \
	  $(1) > $(2)/inventory.log 2>&1; status=$$?; cat $(2)/inventory.log; \
	  test $$status -eq 0 || { echo "UPSET BENCH FAIL: inventory"; exit 1; }
	$(PYTHON_EXE) seu/upset/campaign.py --simulator "$(UPSET_SIMULATE)" --inventory $(2)/inventory \
	  --out $(2)/runs --jobs $(UPSET_JOBS) --seed $(UPSET_SEED) $(if $(UPSET_SHORT),--short) \
	  $(1) $(UPSET_BENCH) > $(2)/campaign.log 2>&1; status=$$?; \
	  grep -v "^upset_[0-9]" $(2)/campaign.log | tail -12; grep -m 20 "^upset_[0-9]" $(2)/campaign.log; \
	  grep -q "^UPSET BENCH PASS" $(2)/campaign.log && exit $$status; \
	  grep -q "^UPSET BENCH FAIL" $(2)/campaign.log || echo "UPSET BENCH FAIL: no verdict, see $(2)/campaign.log"; exit 1
endef

upset-inventory: $(UPSET_RTL)
	@mkdir -p $(UPSET_DIR)
	$(PYTHON_EXE) seu/upset/inventory.py --rules $(UPSET_RULES) --out $(UPSET_DIR)/inventory --rst $(UPSET_TABLE) \
	  --level $(LEVEL) $(UPSET_RTL)

check-upsets: $(UPSET_RTL)
	@test -f designs/$(LEVEL).json || { echo "UPSET BENCH FAIL: no design file designs/$(LEVEL).json"; exit 1; }
	$(call upset_bench,$(UPSET_RTL),$(UPSET_DIR)$(if $(UPSET_SHORT),_short),$(UPSET_TABLE))

# Seen to fail: the short bench on the product's RTL, whose control registers have no
# copies, on a copy of the level's RTL whose vote returns copy 0, and on copies with a surviving
# mutant of the sign-off planted (seu/upset/plant.py). Each must end on its FAIL line, and a planted
# mutant must be caught by the run made for it: a strike in a write-back cycle for the write-back
# vote, and the copy flip check of the injection case for mask copy 1's gate.
UPSET_DEMO_DIR = build/upset/demo
product_field = $(shell python3 -c 'import json; d = json.load(open("designs/met_ihp.json")); print($(1))')
UPSET_PRODUCT_RTL = $(call product_field," ".join(d["files"]))
UPSET_PRODUCT_TESTBENCH = $(call product_field," ".join(d["bench"]["files"]))

check-upsets-demo:
	@mkdir -p $(UPSET_DEMO_DIR)
	@echo "Upsets: the product's RTL, without copies"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-upsets LEVEL=met_ihp UPSET_SHORT=1 \
	  UPSET_RTL="$(UPSET_PRODUCT_RTL)" UPSET_TESTBENCH="$(UPSET_PRODUCT_TESTBENCH)" > $(UPSET_DEMO_DIR)/product.log 2>&1
	@grep -h "^upset_.*(protected, .*): .*: cycle [0-9]*: " $(UPSET_DEMO_DIR)/product.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/product.log: no protected flip was caught by the trace"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/product.log)
ifneq ($(filter %majority_vote.sv,$(UPSET_RTL)),)
	@echo "Upsets: the vote of every copied register taken from copy 0"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) upset-demo-vote UPSET_SHORT=1 > $(UPSET_DEMO_DIR)/vote.log 2>&1
	@grep -h "^upset_.*(protected, .*): .*: cycle [0-9]*: " $(UPSET_DEMO_DIR)/vote.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/vote.log: no protected flip was caught by the trace"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/vote.log)
	@echo "Upsets: bit 6 of the write-back vote's copies 0 and 2 term stuck at 0"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) upset-demo-planted UPSET_PLANT=writeback_vote \
	  UPSET_SHORT=1 > $(UPSET_DEMO_DIR)/writeback_vote.log 2>&1
	@grep -h "^upset_.*(protected, writeback, .*): " $(UPSET_DEMO_DIR)/writeback_vote.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/writeback_vote.log: no write-back strike caught the mutant"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/writeback_vote.log)
	@echo "Upsets: mask copy 1's gate not opened by a flip request"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) upset-demo-planted UPSET_PLANT=mask_flip_gate \
	  UPSET_SHORT=1 > $(UPSET_DEMO_DIR)/mask_flip_gate.log 2>&1
	@grep -h "copy 1 left u_config_store.g_mask_replica unflipped" $(UPSET_DEMO_DIR)/mask_flip_gate.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/mask_flip_gate.log: the copy flip check did not catch the mutant"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/mask_flip_gate.log)
else
	@echo "Upsets: $(LEVEL) has no vote to break"
endif

upset-demo-vote: $(UPSET_RTL)
	@rm -rf $(UPSET_DEMO_DIR)/vote_rtl && mkdir -p $(UPSET_DEMO_DIR)/vote_rtl
	@for file in $(UPSET_RTL); do cp $$file $(UPSET_DEMO_DIR)/vote_rtl/$$(echo $$file | tr / _); done
	sed -i 's/^  assign vote = .*;$$/  assign vote = copies[0];/' $(UPSET_DEMO_DIR)/vote_rtl/*majority_vote.sv
	@! cmp -s $(UPSET_DEMO_DIR)/vote_rtl/*majority_vote.sv $(filter %majority_vote.sv,$(UPSET_RTL)) \
	  || { echo "the vote was not changed"; exit 1; }
	$(call upset_bench,$(foreach file,$(UPSET_RTL),$(UPSET_DEMO_DIR)/vote_rtl/$(subst /,_,$(file))),$(UPSET_DEMO_DIR)/vote,$(UPSET_DEMO_DIR)/vote/register_classes.rst)

# One planted mutant (UPSET_PLANT=NAME, see seu/upset/plant.py)
upset-demo-planted: $(UPSET_RTL)
	@test -n "$(UPSET_PLANT)" || { echo "give UPSET_PLANT=NAME"; exit 1; }
	@rm -rf $(UPSET_DEMO_DIR)/$(UPSET_PLANT)_rtl
	$(PYTHON_EXE) seu/upset/plant.py --mutant $(UPSET_PLANT) --out $(UPSET_DEMO_DIR)/$(UPSET_PLANT)_rtl $(UPSET_RTL) > /dev/null
	$(call upset_bench,$(foreach file,$(UPSET_RTL),$(UPSET_DEMO_DIR)/$(UPSET_PLANT)_rtl/$(subst /,_,$(file))),$(UPSET_DEMO_DIR)/$(UPSET_PLANT),$(UPSET_DEMO_DIR)/$(UPSET_PLANT)/register_classes.rst)

# Strikes on neighbours of the final layout: every register and latch within the radius of a
# random cell flipped in one cycle, and copies of one group or bits of one table word closer than
# the pair distance reported (make check-upsets-layout LEVEL=met_ihp_seu)
UPSET_DEF ?= $(wildcard $(CHECK_LAYOUT_DIR)/$(TOP).def)
UPSET_STRIKE_RADIUS_UM = 10

.PHONY: check-upsets-layout

check-upsets-layout: $(UPSET_RTL)
	@test -n "$(UPSET_DEF)" || { echo "UPSET STRIKES FAIL: no final DEF in $(CHECK_LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(UPSET_DIR)_layout
	$(PYTHON_EXE) seu/upset/inventory.py --rules $(UPSET_RULES) --out $(UPSET_DIR)_layout/inventory \
	  --rst $(UPSET_DIR)_layout/register_classes.rst --level $(LEVEL) $(UPSET_RTL)
	$(PYTHON_EXE) seu/upset/strikes.py --def $(UPSET_DEF) --targets $(UPSET_DIR)_layout/inventory/targets.tsv \
	  --radius $(UPSET_STRIKE_RADIUS_UM) --seed $(UPSET_SEED) --out $(UPSET_DIR)_layout/strikes.json \
	  > $(UPSET_DIR)_layout/strikes.log 2>&1; status=$$?; cat $(UPSET_DIR)_layout/strikes.log; \
	  $(PYTHON_EXE) seu/upset/campaign.py --simulator "$(UPSET_SIMULATE)" --inventory $(UPSET_DIR)_layout/inventory \
	    --out $(UPSET_DIR)_layout/runs --jobs $(UPSET_JOBS) --seed $(UPSET_SEED) --strikes $(UPSET_DIR)_layout/strikes.json \
	    $(UPSET_RTL) $(UPSET_BENCH) > $(UPSET_DIR)_layout/campaign.log 2>&1 || status=1; \
	  grep -v "^upset_[0-9]" $(UPSET_DIR)_layout/campaign.log | tail -8; grep -m 20 "^upset_[0-9]" $(UPSET_DIR)_layout/campaign.log; \
	  exit $$status

# Upset sample on the netlist (make check-upsets-netlist LEVEL=met_ihp_seu [UPSET_NETLIST=file])
# Class A and B bits of the RTL's class table are mapped to netlist cells, which must exist with
# three cells for three copies, and a sample of them is flipped beside the locked testbench. The
# flops and the clock gate are our own models, whose state the bench can flip; the kit's models
# serve for the rest. Takes the final netlist, else the synthesized one.
UPSET_NETLIST ?= $(firstword $(CHECK_FINAL_NETLIST) $(wildcard $(NETLIST)))
UPSET_NETLIST_DIR = $(UPSET_DIR)_netlist
UPSET_NETLIST_CELLS = seu/upset/netlist_flops.v seu/upset/sg13g2_slgcp_1.v
UPSET_TIE_GROUP = u_stream_input.u_sequencer

.PHONY: check-upsets-netlist check-upsets-netlist-demo

# Map and sample: netlist, folder
define upset_netlist
	@rm -rf $(2) && mkdir -p $(2)
	@$(PYTHON_EXE) seu/upset/inventory.py --rules $(UPSET_RULES) --out $(2)/rtl_inventory --rst $(2)/register_classes.rst \
	  --level $(LEVEL) $(UPSET_RTL) > $(2)/inventory.log 2>&1 || { cat $(2)/inventory.log; echo "UPSET NETLIST FAIL: inventory"; exit 1; }
	@$(PYTHON_EXE) seu/upset/netlist_map.py --inventory $(2)/rtl_inventory --netlist $(1) \
	  $(addprefix --registers ,$(wildcard $(basename $(1)).registers.tsv)) --kit-models $(CELL_MODELS_ihp) \
	  --cells $(UPSET_NETLIST_CELLS) --out $(2)/map > $(2)/map.log 2>&1; status=$$?; cat $(2)/map.log; \
	  test $$status -eq 0 || { grep -q "^UPSET NETLIST FAIL" $(2)/map.log || echo "UPSET NETLIST FAIL: map"; exit 1; }
	@$(call sim_copy,$(1),$(2)/netlist.v)
	$(PYTHON_EXE) seu/upset/netlist_sample.py --simulator "$(UPSET_SIMULATE)" --inventory $(2)/map \
	  --out $(2)/runs --jobs $(UPSET_JOBS) --seed $(UPSET_SEED) \
	  $(UPSET_NETLIST_CELLS) $(2)/map/kit_combinational.v $(2)/netlist.v $(UPSET_TESTBENCH) seu/upset/upset_bench.sv \
	  > $(2)/sample.log 2>&1; status=$$?; \
	  grep -v "^upset_[0-9]" $(2)/sample.log | tail -12; grep -m 20 "^upset_[0-9]" $(2)/sample.log; \
	  grep -q "^UPSET NETLIST PASS" $(2)/sample.log && exit $$status; \
	  grep -q "^UPSET NETLIST FAIL" $(2)/sample.log || echo "UPSET NETLIST FAIL: no verdict, see $(2)/sample.log"; exit 1
endef

check-upsets-netlist: $(UPSET_RTL)
	@test -f designs/$(LEVEL).json || { echo "UPSET NETLIST FAIL: no design file designs/$(LEVEL).json"; exit 1; }
	@test -n "$(UPSET_NETLIST)" && test -f "$(UPSET_NETLIST)" \
	  || { echo "UPSET NETLIST FAIL: no netlist $(or $(UPSET_NETLIST),$(CHECK_LAYOUT_DIR)/$(TOP).v or $(NETLIST))"; exit 1; }
	@echo "Upset sample on $(UPSET_NETLIST)"
	$(call upset_netlist,$(UPSET_NETLIST),$(UPSET_NETLIST_DIR))

# Seen to fail: the same sample on a copy of the netlist whose copies 1 and 2 of one voted group
# take copy 0's D and whose loads read copy 0's Q, with a fault on that group; and the map on a
# copy from which those two copies are removed, as a merge in synthesis would leave it. Each must
# end on its FAIL line.
check-upsets-netlist-demo: $(UPSET_RTL)
	@test -n "$(UPSET_NETLIST)" && test -f "$(UPSET_NETLIST)" || { echo "UPSET NETLIST FAIL: no netlist"; exit 1; }
	@mkdir -p $(UPSET_DEMO_DIR)
	@echo "Upsets on the netlist: copies 1 and 2 of $(UPSET_TIE_GROUP) tied to copy 0"
	$(PYTHON_EXE) seu/upset/netlist_tie.py --netlist $(UPSET_NETLIST) --group $(UPSET_TIE_GROUP) --out $(UPSET_DEMO_DIR)/tied.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-upsets-netlist UPSET_NETLIST=$(UPSET_DEMO_DIR)/tied.v \
	  UPSET_NETLIST_DIR=$(UPSET_DEMO_DIR)/tied > $(UPSET_DEMO_DIR)/tied.log 2>&1
	@grep -h "^upset_.*$(UPSET_TIE_GROUP)\.g_replica" $(UPSET_DEMO_DIR)/tied.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/tied.log: no fault on the tied group"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/tied.log)
	@echo "Upsets on the netlist: copies 1 and 2 of $(UPSET_TIE_GROUP) removed"
	$(PYTHON_EXE) seu/upset/netlist_tie.py --remove --netlist $(UPSET_NETLIST) --group $(UPSET_TIE_GROUP) --out $(UPSET_DEMO_DIR)/merged.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-upsets-netlist UPSET_NETLIST=$(UPSET_DEMO_DIR)/merged.v \
	  UPSET_NETLIST_DIR=$(UPSET_DEMO_DIR)/merged > $(UPSET_DEMO_DIR)/merged.log 2>&1
	@grep -h "^$(UPSET_TIE_GROUP)\.g_replica.*: the copies map to 1 distinct cells" $(UPSET_DEMO_DIR)/merged.log | head -3 | grep . \
	  || { echo "$(UPSET_DEMO_DIR)/merged.log: the removed copies were not reported"; exit 1; }
	@$(call expect_fail,$(UPSET_DEMO_DIR)/merged.log)
