# Bruchsal-MET: synthesis and layout of one level, for example
#   make place LEVEL=met_asap7
# and, over every level, the checks of every landing (make ci) and the sign-off (make signoff).

LEVEL ?= met_asap7
NUM_CORES ?= 4
OPENROAD ?= openroad

design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(LEVEL).json")); print($(1))')

TOP := $(call design_field,d["top"])
PLATFORM := $(call design_field,d["platform"])
RTL_FILES := $(call design_field," ".join(d["files"]))
FLOW_SDC_SOURCE := $(call design_field," ".join(d["flow"]["sdc"]))
FLOW_CONFIG := $(call design_field,d["flow"]["config"])
KIT := $(notdir $(patsubst %/,%,$(dir $(FLOW_CONFIG))))
BUILD := build/$(LEVEL)

# A level's flow SDC that sources the product's from beside it is read from a copy with that
# file inlined, since synthesis reads only in the SDC's own folder and the flow copies the file.
FLOW_SDC := $(if $(shell grep -l "info script" $(FLOW_SDC_SOURCE)),$(BUILD)/constraints/flow.sdc,$(FLOW_SDC_SOURCE))

# Synthesis reads the flow SDC, except where a level takes its netlist at another period. The
# speed grade is synthesised at the product's period and closed at its own in layout
# (specification, section Speed grade).
SYNTH_SDC_met_asap7_1120 = constraints/asap7/flow.sdc
SYNTH_SDC := $(or $(SYNTH_SDC_$(LEVEL)),$(FLOW_SDC))

# The speed grade is not laid out itself: the ASAP7 product's routed database is closed again at
# its period by a timing ECO (specification, section Speed grade).
START_LEVEL_met_asap7_1120 = met_asap7
START_LEVEL := $(START_LEVEL_$(LEVEL))

# A level on a patched copy of the sources (build/NAME/rtl) has that copy built first.
SOURCE_COPY := $(patsubst build/%/rtl/,%,$(filter build/%/rtl/,$(dir $(firstword $(RTL_FILES)))))

include tools/flow.mk
include tools/checks.mk

.PHONY: synth floorplan place cts global_route route final final_timing handoff timing equivalence images ci signoff mutant-proofs \
  gating-proof saturation-proof seu-proofs seu-block-proof slack-table leakage masks power-breakdown check-hold-buffers eco-source eco-bench-demo eco-bench-scan compare-handoff compare-slot eco-image
.DEFAULT_GOAL := place

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACED_DEF) $(PLACE_CHECK)

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

final: $(FINAL_DEF)

final_timing: $(FINAL_TIMING)

handoff: $(HANDOFF_VIEWS)

timing: $(PLACE_TIMING)

equivalence: $(EQUIVALENCE_VERDICT)

$(BUILD)/constraints/flow.sdc: FORCE
	@mkdir -p $(@D)
	tclsh flow/common/inline_sdc.tcl $(FLOW_SDC_SOURCE) . $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): new content"; fi

# The copy is made again when the patches or the frozen files change; make eco-source writes the
# hash of its inputs when it has made the copy.
source_inputs_hash = find $(call source_patches,$(1)) rtl tb model tests/gen_cases.py tests/cases -type f | sort | xargs sha256sum | sha256sum

# A copy takes the patches of eco/NAME, or of each folder that SOURCE_PATCHES_NAME lists, in
# that order.
SOURCE_PATCHES_seu = seu
source_patches = $(or $(SOURCE_PATCHES_$(1)),eco/$(1))

# The hash goes to a file of this make's own, since CI checks one copy from several makes at once.
ifneq ($(SOURCE_COPY),)
build/stamps/source_$(SOURCE_COPY).sha: FORCE
	@mkdir -p $(@D)
	@$(call source_inputs_hash,$(SOURCE_COPY)) > $@.$$PPID
	@if cmp -s $@.$$PPID $@ && test -f $(firstword $(RTL_FILES)); then rm $@.$$PPID; else \
	  rm -f $@.$$PPID; $(MAKE) --no-print-directory eco-source ECO=$(SOURCE_COPY) LEVEL=$(LEVEL); fi

$(RTL_FILES): build/stamps/source_$(SOURCE_COPY).sha
endif

# Pictures
# A level built by a timing ECO has no placement of its own, and a picture of its swaps.
images: $(if $(START_LEVEL),doc/images/$(LEVEL)_swaps.png,doc/images/$(LEVEL)_placed.png) \
  doc/images/$(LEVEL)_routed.png doc/images/$(LEVEL)_clock.png doc/images/$(LEVEL)_spares.png

$(STAMPS)/images.sha: FORCE
	$(call write_stamp,flow/common/layout_image.tcl flow/common/clock_image.tcl flow/common/spare_image.tcl \
	  flow/eco/swap_image.tcl,)

doc/images/$(LEVEL)_placed.png: $(PLACED_DEF) $(STAMPS)/images.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/common/layout_image.tcl > $(PLACE_DIR)/layout_image.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/layout_image.log; exit 1; }

doc/images/$(LEVEL)_routed.png: $(FINAL_DEF) $(STAMPS)/images.sha
	@mkdir -p $(@D) $(FINAL_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=400 LAYOUT_VIEW=wires \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/common/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/layout_image.log; exit 1; }

doc/images/$(LEVEL)_clock.png: $(FINAL_DEF) $(STAMPS)/images.sha
	@mkdir -p $(@D) $(FINAL_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 \
	CLOCK_PORT=$(CLOCK_PORT) \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/common/clock_image.tcl > $(FINAL_DIR)/clock_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/clock_image.log; exit 1; }

doc/images/$(LEVEL)_spares.png: $(FINAL_DEF) $(STAMPS)/images.sha
	@mkdir -p $(@D) $(FINAL_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/common/spare_image.tcl > $(FINAL_DIR)/spare_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/spare_image.log; exit 1; }

doc/images/$(LEVEL)_swaps.png: $(FINAL_DEF) $(STAMPS)/images.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 \
	ECO_CHANGES=$(FINAL_DIR)/changes.txt \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/eco/swap_image.tcl > $(FINAL_DIR)/swap_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/swap_image.log; exit 1; }
	@grep "^Swap image" $(FINAL_DIR)/swap_image.log

# Pictures of the derivative with upset protection: the placed table's bit slices with the
# copies of each voted bit, and a window of the separation between copies
SEU_IMAGES = doc/images/met_ihp_seu_slices.png doc/images/met_ihp_seu_separation.png
SEU_IMAGE_LEFS = $(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)

ifeq ($(LEVEL),met_ihp_seu)
images: $(SEU_IMAGES)
endif

doc/images/met_ihp_seu_slices.png: $(PLACED_DEF) runs/seu_images.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 LAYOUT_VIEW=units \
	LEF_FILES="$(SEU_IMAGE_LEFS)" \
	$(OPENROAD) -no_splash -exit runs/seu_images.tcl > $(PLACE_DIR)/seu_slices_image.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/seu_slices_image.log; exit 1; }

doc/images/met_ihp_seu_separation.png: $(PLACED_DEF) runs/seu_images.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=600 LAYOUT_VIEW=separation \
	LAYOUT_WINDOW="140 240 420 500" LEF_FILES="$(SEU_IMAGE_LEFS)" \
	$(OPENROAD) -no_splash -exit runs/seu_images.tcl > $(PLACE_DIR)/seu_separation_image.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/seu_separation_image.log; exit 1; }

# Picture of a metal-only ECO's variant: the nets it routed again and the spares it used
# (make eco-image ECO=NAME)
eco-image:
	@test -n "$(ECO)" -a -f $(BUILD)/eco/$(ECO)/$(TOP).def || { echo "make eco-image: no variant $(BUILD)/eco/$(ECO)"; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/eco/$(ECO)/$(TOP).def LAYOUT_IMAGE=doc/images/$(LEVEL)_$(ECO).png \
	LAYOUT_IMAGE_WIDTH=600 ECO_REROUTED=$(BUILD)/eco/$(ECO)/rerouted.txt \
	LEF_FILES="$(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)" \
	$(OPENROAD) -no_splash -exit flow/eco/eco_image.tcl > $(BUILD)/eco/$(ECO)/eco_image.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/$(ECO)/eco_image.log; exit 1; }
	@grep "^ECO image" $(BUILD)/eco/$(ECO)/eco_image.log

# Workload power by clock-gate group, unit and cell class, the hold buffers by the path they
# repair and the routed clock wire, from a sign-off run's power and activity and the final DEF
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
POWER_LAYOUT ?= $(BUILD)/final
POWER_OUT ?= build/power_breakdown/$(LEVEL)
CLOCK_PORT := $(call design_field,d["clocks"][0]["port"])

power-breakdown:
	python3 runs/power_breakdown.py --signoff $(POWER_SIGNOFF) --def $(POWER_LAYOUT)/$(TOP).def \
	  --lef $(CHECK_LEFS) --clock $(CLOCK_PORT) --out $(POWER_OUT)

# GDS layers of a level built by a timing ECO that differ from its start's (make masks
# LEVEL=met_asap7_1120), each by a flat XOR, with the kit's layer names
masks:
	@test -n "$(START_LEVEL)" -a -f $(FINAL_DIR)/$(TOP).gds || { echo "make masks: $(LEVEL) has no start or no final GDS"; exit 1; }
	$(PYTHON_EXE) flow/eco/changed_masks.py --start $(START_DIR)/$(TOP).gds --layout $(FINAL_DIR)/$(TOP).gds \
	  --layer-properties $(PLATFORM_DIR)/KLayout/$(PLATFORM).lyp --out $(FINAL_DIR)/masks.txt

# Worst path of each class of a routed layout, by the flow's timer under the mode constraints in
# SLACK_CONSTRAINTS (make slack-table LEVEL=met_asap7 SLACK_LAYOUT=build/met_asap7/final
# SLACK_CONSTRAINTS=constraints/asap7_1120), as runs/path_classes.py sorts them
# SLACK_LAYOUT=placed reads the placed database, with wires estimated from the placement.
SLACK_LAYOUT ?= $(FINAL_DIR)
SLACK_CONSTRAINTS ?= $(dir $(FLOW_SDC_SOURCE))
SLACK_OUT ?= build/slack_tables/$(LEVEL)_$(notdir $(SLACK_LAYOUT))_$(notdir $(patsubst %/,%,$(SLACK_CONSTRAINTS)))
SLACK_DB = $(if $(filter placed,$(SLACK_LAYOUT)),$(RESULTS)/3_place.odb,$(abspath $(SLACK_LAYOUT)/$(TOP).odb))
SLACK_SPEF = $(if $(filter placed,$(SLACK_LAYOUT)),,$(abspath $(SLACK_LAYOUT)/$(TOP).spef))

slack-table:
	@rm -rf $(SLACK_OUT) && mkdir -p $(SLACK_OUT)
	for mode in func shift; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath runs/slack_table.tcl) RUN_LOG_NAME_STEM=slack_table_$$mode \
	    MODE=$$mode MODE_SDC=$(abspath $(SLACK_CONSTRAINTS)/$$mode.sdc) TABLE_DIR=$(abspath $(SLACK_OUT)) \
	    LAYOUT_DB=$(SLACK_DB) LAYOUT_SPEF="$(SLACK_SPEF)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    > $(SLACK_OUT)/$$mode.log 2>&1 || { tail -20 $(SLACK_OUT)/$$mode.log; exit 1; }; \
	  grep -h "^Slack table: " $(SLACK_OUT)/$$mode.log; done
	python3 runs/path_classes.py $(SLACK_OUT) --slow $(word 1,$(call orfs_variable,CORNERS)) \
	  --fast $(word 2,$(call orfs_variable,CORNERS)) | tee $(SLACK_OUT)/classes.txt

# Leakage of the final layout at the typical and the slow corner, with every threshold voltage's
# libraries (make leakage LEVEL=met_asap7_1120)
LEAKAGE_CORNERS = $(call orfs_variable,TYPICAL_CORNER) $(firstword $(call orfs_variable,CORNERS))

leakage:
	@for corner in $(LEAKAGE_CORNERS); do \
	  LIB_FILES="$$($(ORFS) print-$${corner}_NLDM_LIB_FILES | sed -n "s/^$${corner}_NLDM_LIB_FILES: //p")" \
	  LEF_FILES="$(CHECK_LEFS)" LAYOUT_DEF=$(FINAL_DEF) \
	  $(OPENROAD) -no_splash -exit runs/leakage.tcl > $(FINAL_DIR)/leakage_$$corner.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/leakage_$$corner.log; exit 1; }; \
	  grep -q "^Total " $(FINAL_DIR)/leakage_$$corner.log || { echo "make leakage: no total in $(FINAL_DIR)/leakage_$$corner.log"; exit 1; }; \
	  awk -v corner=$$corner '$$1 == "Total" { printf "Leakage at %s: %.2f uW\n", corner, $$4 * 1e6 }' $(FINAL_DIR)/leakage_$$corner.log; done

# Hold buffers on scan links, against the bar of release 1.1: a quarter of release 1.0's 1,480
# on ASAP7 (record Power and hold buffers of release 1.0). IHP has no such bar, since its scan
# registers hold across the branch skew, and the check is one of ASAP7's own checks only.
HOLD_SCAN_MAX_asap7 = 370

check-hold-buffers:
	python3 checks/hold_buffers.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --clock $(CLOCK_PORT) \
	  --scan-max $(HOLD_SCAN_MAX_$(KIT))

# Proofs that the mutants which survive the bench change no output, then the changes beside
# them that do, each of which the same proof must reject. The derivative's mutant is proved on
# its source copy, which is made first.
mutant-proofs:
	$(MAKE) --no-print-directory build/stamps/source_seu.sha LEVEL=met_ihp_seu
	python3 tests/formal/mutant_equivalence.py --jobs 3
	python3 tests/formal/mutant_equivalence.py --controls --jobs 3

# Proof that the RTL with the narrowed clock gating equals the RTL frozen at commit a38516e at
# every output, then the bad inputs that the same proof must reject
gating-proof:
	python3 tests/formal/gating_equivalence.py
	python3 tests/formal/gating_equivalence.py --controls

# Proof that the saturated-tower patch leaves every window lane output as the frozen RTL gives it
# while stage 2 loads no tower of 1023, then the inputs that the same proof must reject
saturation-proof:
	python3 tests/formal/saturation_confinement.py
	python3 tests/formal/saturation_confinement.py --controls

# Proofs of the derivative's protection modules: the table word code over every data word and
# error position, and the triple register against a plain register by induction, in every
# setting of its one-bit parameters as the source copy declares them. Then the bad inputs that
# the same proofs must reject.
seu-proofs:
	$(MAKE) --no-print-directory build/stamps/source_seu.sha LEVEL=met_ihp_seu
	python3 tests/formal/protection_proofs.py
	python3 tests/formal/protection_proofs.py --controls

# The derivative with no upset and no injection against the product's RTL at every output
# from reset: the bad inputs that the bounded runs must reject, then for the handshake outputs and
# for the result word the unbounded proof, and where that does not close a bounded run to
# SEU_BLOCK_DEPTH cycles. The target fails unless every output is proved without a bound.
SEU_BLOCK_DEPTH ?= 12

seu-block-proof:
	$(MAKE) --no-print-directory build/stamps/source_seu.sha LEVEL=met_ihp_seu
	python3 tests/formal/derivative_equivalence.py --controls
	python3 tests/formal/derivative_equivalence.py --depth $(SEU_BLOCK_DEPTH)

# Locked testbench on a functional ECO's netlist (make eco-bench-scan LEVEL=met_asap7
# ECO=saturated_hard). The events whose result word changes must be exactly those that the ECO's
# rule predicts from the locked cases, and each must change to the rule's word.
ECO_BENCH_RUNS = $(call design_field," ".join(argument[6:] for argument in d["bench"]["plusargs"]))
ECO_BENCH_PERIOD = $(call design_field,d["clocks"][0]["period_ns"])

eco-bench-scan:
	@test -n "$(ECO)" || { echo "ECO BENCH SCAN FAIL: give ECO=NAME"; exit 1; }
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	python3 tests/eco_event_scan.py cases --eco $(ECO) --runs $(ECO_BENCH_RUNS) --out $(ECO_BENCH_DIR)
	$(call eco_bench_runs,$(ECO_BENCH_RUNS),$(ECO_BENCH_PERIOD))
	python3 tests/eco_event_scan.py compare --eco $(ECO) --runs $(ECO_BENCH_RUNS) --out $(ECO_BENCH_DIR)

# Sources of an ECO that changes the RTL or its tests
# make eco-source ECO=NAME copies the RTL, testbench, model, case generator and cases into
# build/NAME and applies every eco/NAME/*.patch there, or the patches of the folders that
# SOURCE_PATCHES_NAME lists. A patch must apply exactly, without offset or fuzz. The copy's
# model tests must pass, and the copy's generator, run in a scratch folder, must write exactly
# the copy's cases.
ECO_SOURCE = build/$(ECO)
ECO_REGENERATED = build/eco_cases/$(ECO)
ECO_PATCHES = $(addsuffix /*.patch,$(call source_patches,$(ECO)))

eco-source:
	@test -n "$(ECO)" && ls $(ECO_PATCHES) > /dev/null 2>&1 \
	  || { echo "make eco-source: give ECO=NAME, with the patches in eco/NAME/*.patch"; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_REGENERATED)
	mkdir -p $(ECO_SOURCE)/tests $(ECO_REGENERATED)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/gen_cases.py tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  output=$$(patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch 2>&1); \
	  status=$$?; echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qi "offset\|fuzz\|reject\|failed\|ignoring\|malformed\|garbage"; then \
	    echo "make eco-source: $$patch does not apply exactly to $(ECO_SOURCE)"; exit 1; fi; \
	done

	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 python3 test_met_model.py

	cp -r $(ECO_SOURCE)/model $(ECO_REGENERATED)/
	cp $(ECO_SOURCE)/tests/gen_cases.py $(ECO_REGENERATED)/tests/
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_REGENERATED)/tests/gen_cases.py
	@differ=""; \
	for file in $(ECO_REGENERATED)/tests/cases/*; do \
	  cmp -s $$file $(ECO_SOURCE)/tests/cases/$${file##*/} || differ="$$differ $${file##*/}"; done; \
	for file in $(ECO_SOURCE)/tests/cases/*.txt; do \
	  test -f $(ECO_REGENERATED)/tests/cases/$${file##*/} || differ="$$differ $${file##*/}"; done; \
	if [ -n "$$differ" ]; then \
	  echo "make eco-source: cases that differ from the copy's generator:$$differ"; exit 1; fi; \
	echo "make eco-source: $(ECO_SOURCE) patched, its model tests pass and its cases equal its generator's"
	@mkdir -p build/stamps && $(call source_inputs_hash,$(ECO)) > build/stamps/source_$(ECO).sha

# The ECO's testbench on the frozen RTL: rtl.patch is taken out of a fresh copy again, the
# variant's bench must fail, and its failing runs and events are printed. The copy is restored
# whatever the verdict.
ECO_DEMO = build/eco_demo/$(LEVEL)_$(ECO)

eco-bench-demo: eco-source
	@test -n "$(ECO)" -a -f eco/$(ECO)/rtl.patch -a -f signoff/$(LEVEL)_$(ECO).toml \
	  || { echo "make eco-bench-demo: give ECO=NAME, with eco/NAME/rtl.patch and signoff/$(LEVEL)_NAME.toml"; exit 1; }
	@mkdir -p $(dir $(ECO_DEMO))
	patch -R -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/$(ECO)/rtl.patch
	@signoff run signoff/$(LEVEL)_$(ECO).toml --only design,bench --out $(ECO_DEMO) -j $(NUM_CORES) \
	  > $(ECO_DEMO).log 2>&1; \
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/$(ECO)/rtl.patch \
	  || { echo "make eco-bench-demo: $(ECO_SOURCE) could not be restored, run make eco-source ECO=$(ECO)"; exit 1; }; \
	tail -1 $(ECO_DEMO).log; \
	tail -1 $(ECO_DEMO).log | grep -q "^SIGNOFF FAIL" \
	  || { echo "make eco-bench-demo: the bench passed on the frozen RTL"; exit 1; }
	@grep -h "^BENCH FAIL:" $(ECO_DEMO)/bench/run.*.log
	@grep -H "result mismatch in" $(ECO_DEMO)/bench/run.*.log \
	  | sed 's/^.*run\.\(.*\)\.log:.*result mismatch in /\1: /' > $(ECO_DEMO).events || true
	@test -s $(ECO_DEMO).events || { echo "make eco-bench-demo: no failing event named in $(ECO_DEMO)/bench"; exit 1; }
	@cat $(ECO_DEMO).events

# Hand-off views of a metal-only ECO's variant against the release's (make compare-handoff
# VARIANT=NAME): pin order, chain table, LEF pins and outline must be equal; the changes of the
# LEF's obstructions, which come from the routed shapes, are listed.
compare-handoff:
	@test -n "$(VARIANT)" || { echo "make compare-handoff: give VARIANT=NAME"; exit 1; }
	python3 checks/compare_handoff.py --base $(BUILD)/handoff --variant $(BUILD)/handoff_$(VARIANT) --top $(TOP) \
	  > $(BUILD)/handoff_$(VARIANT)_comparison.txt; status=$$?; cat $(BUILD)/handoff_$(VARIANT)_comparison.txt; exit $$status

# Hand-off views of a level against the product's whose slot it takes (make compare-slot
# LEVEL=met_asap7_1120 SLOT=met_asap7/handoff): pin order, LEF pins and outline
# must be equal, and the chain table too where the level is a timing ECO of that product's
# layout. A level laid out afresh has a chain table of its own.
SLOT ?=

compare-slot:
	@test -n "$(SLOT)" -a -d build/$(SLOT) || { echo "make compare-slot: give SLOT=LEVEL/HANDOFF, a built hand-off folder"; exit 1; }
	python3 checks/compare_handoff.py --base build/$(SLOT) --variant $(BUILD)/handoff --top $(TOP) $(if $(START_LEVEL),,--fresh-layout) \
	  > $(BUILD)/handoff_slot_comparison.txt; status=$$?; cat $(BUILD)/handoff_slot_comparison.txt; exit $$status

# Checks of every landing: bench, mutants and coverage, the flow through placement with
# equivalence, the early sign-off and the floorplan targets, on both levels.
ci:
	.ci/checks.sh

# Sign-off of every level from a clean build: layout to GDS with the ECO stage, the whole sign-off
# run, then the project's own checks, and once the proofs of the surviving mutants, of the
# narrowed gating and of the derivative's protection and its block against the product's RTL.
# Each metal-only ECO in METAL_ECOS (level:name:configuration) is then built on its level's
# released layout and signed off with its own configuration in signoff/, and the spare check
# reads its variant. An ECO with patches of the RTL or its tests gets its patched copy and that
# copy's synthesis first, and the frozen RTL must fail its bench. An ECO in RELEASE_ECOS is a
# release's variant, whose hand-off views are built, checked and compared with the base's. The
# levels in ECO_LEVELS start from another level's final layout (START_LEVEL), so they come last;
# the speed grade's hand-off is then compared with the ASAP7 product's set, whose slot it takes.
# Every step runs; the target fails unless each level and ECO ends with SIGNOFF PASS and every
# check and proof passes. Release 1.3's saturated-tower ECO (eco/saturated_hard) is no longer
# built here; commit 4ddf2a0 builds and signs it off.
LEVELS := met_asap7 met_ihp met_asap7_wide met_ihp_seu
METAL_ECOS := met_asap7:asap7_rehearsal:met_asap7_rehearsal met_ihp:ihp_rehearsal:met_ihp_rehearsal \
  met_asap7_wide:wide_rehearsal:met_asap7_wide_rehearsal
RELEASE_ECOS :=
ECO_LEVELS := met_asap7_1120
SIGNOFF_CORES ?= 12

# Table that an ECO's write_patch.tcl writes beside its patch
PATCH_TABLE_saturated_hard = lanes
PATCH_TABLE_wide_rehearsal = cone

signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory final final_timing handoff images LEVEL=$$level || failed="$$failed $$level:layout"; \
	done; \
	for level in $(LEVELS); do \
	  mkdir -p build/$$level; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) | tee build/$$level/signoff.log; \
	  tail -1 build/$$level/signoff.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level:signoff"; \
	  $(MAKE) --no-print-directory checks LEVEL=$$level || failed="$$failed $$level:checks"; \
	done; \
	for entry in $(METAL_ECOS); do level=$${entry%%:*}; eco=$${entry#*:}; config=$${eco#*:}; eco=$${eco%%:*}; \
	  name=$$level:$$eco; \
	  if ls eco/$$eco/*.patch > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory eco-source ECO=$$eco || failed="$$failed $$name:source"; \
	    $(MAKE) --no-print-directory eco-synth LEVEL=$$level ECO=$$eco NUM_CORES=$(NUM_CORES) || failed="$$failed $$name:synthesis"; \
	    $(MAKE) --no-print-directory -o eco-source eco-bench-demo LEVEL=$$level ECO=$$eco NUM_CORES=$(NUM_CORES) || failed="$$failed $$name:bench-demo"; \
	  fi; \
	  $(MAKE) --no-print-directory eco LEVEL=$$level ECO=$$eco || failed="$$failed $$name:layout"; \
	  $(MAKE) --no-print-directory check-eco-scan LEVEL=$$level ECO=$$eco || failed="$$failed $$name:scan"; \
	  $(MAKE) --no-print-directory check-spares LEVEL=$$level VARIANT=$$eco || failed="$$failed $$name:spares"; \
	  if echo " $(RELEASE_ECOS) " | grep -q " $$eco "; then \
	    $(MAKE) --no-print-directory eco-bench-scan LEVEL=$$level ECO=$$eco || failed="$$failed $$name:locked-bench"; \
	    $(MAKE) --no-print-directory handoff check-views check-lef compare-handoff LEVEL=$$level VARIANT=$$eco \
	      || failed="$$failed $$name:handoff"; \
	    $(MAKE) --no-print-directory eco-image LEVEL=$$level ECO=$$eco || failed="$$failed $$name:image"; \
	  fi; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) | tee build/$$level/eco/signoff_$$eco.log; \
	  tail -1 build/$$level/eco/signoff_$$eco.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$name:signoff"; \
	done; \
	for level in $(ECO_LEVELS); do \
	  $(MAKE) --no-print-directory synth final final_timing handoff images masks LEVEL=$$level || failed="$$failed $$level:layout"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) | tee build/$$level/signoff.log; \
	  tail -1 build/$$level/signoff.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level:signoff"; \
	  $(MAKE) --no-print-directory checks LEVEL=$$level || failed="$$failed $$level:checks"; \
	done; \
	$(MAKE) --no-print-directory compare-slot LEVEL=met_asap7_1120 SLOT=met_asap7/handoff \
	  || failed="$$failed met_asap7_1120:slot"; \
	$(MAKE) --no-print-directory mutant-proofs || failed="$$failed mutant-proofs"; \
	$(MAKE) --no-print-directory gating-proof || failed="$$failed gating-proof"; \
	$(MAKE) --no-print-directory seu-proofs || failed="$$failed seu-proofs"; \
	$(MAKE) --no-print-directory seu-block-proof || failed="$$failed seu-block-proof"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level, ECO, check and proof passed"
