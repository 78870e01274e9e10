# Bruchsal-MET: synthesis and layout of one level, for example
#   make place LEVEL=met_asap7
# and, over both levels, the checks of every landing (make ci) and the sign-off (make signoff).

LEVEL ?= met_asap7
NUM_CORES ?= 4
OPENROAD ?= openroad

design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(LEVEL).json")); print($(1))')

TOP := $(call design_field,d["top"])
PLATFORM := $(call design_field,d["platform"])
RTL_FILES := $(call design_field," ".join(d["files"]))
FLOW_SDC := $(call design_field," ".join(d["flow"]["sdc"]))
FLOW_CONFIG := $(call design_field,d["flow"]["config"])
KIT := $(notdir $(patsubst %/,%,$(dir $(FLOW_CONFIG))))
BUILD := build/$(LEVEL)

include tools/flow.mk
include tools/checks.mk

.PHONY: synth floorplan place cts route final final_timing handoff timing equivalence images ci signoff mutant-proofs \
  gating-proof power-breakdown check-hold-buffers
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

# Pictures
images: doc/images/$(LEVEL)_placed.png doc/images/$(LEVEL)_routed.png doc/images/$(LEVEL)_clock.png \
  doc/images/$(LEVEL)_spares.png

$(STAMPS)/images.sha: FORCE
	$(call write_stamp,flow/common/layout_image.tcl flow/common/clock_image.tcl flow/common/spare_image.tcl,)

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

# Workload power by clock-gate group, unit and cell class, the hold buffers by the path they
# repair and the routed clock wire, from a sign-off run's power and activity and the final DEF
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
POWER_LAYOUT ?= $(BUILD)/final
POWER_OUT ?= build/power_breakdown/$(LEVEL)
CLOCK_PORT := $(call design_field,d["clocks"][0]["port"])

power-breakdown:
	python3 runs/power_breakdown.py --signoff $(POWER_SIGNOFF) --def $(POWER_LAYOUT)/$(TOP).def \
	  --lef $(CHECK_LEFS) --clock $(CLOCK_PORT) --out $(POWER_OUT)

# Hold buffers on scan links, against the bar of release 1.1: a quarter of release 1.0's 1,480
# on ASAP7 (record Power and hold buffers of release 1.0). IHP has no such bar, since its scan
# registers hold across the branch skew, and the check is one of ASAP7's own checks only.
HOLD_SCAN_MAX_asap7 = 370

check-hold-buffers:
	python3 checks/hold_buffers.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --clock $(CLOCK_PORT) \
	  --scan-max $(HOLD_SCAN_MAX_$(KIT))

# Proofs that the mutants which survive the bench change no output, then the changes beside
# them that do, each of which the same proof must reject
mutant-proofs:
	python3 tests/formal/mutant_equivalence.py --jobs 3
	python3 tests/formal/mutant_equivalence.py --controls --jobs 3

# Proof that the RTL with the narrowed clock gating equals the RTL frozen at commit a38516e at
# every output, then the bad inputs that the same proof must reject
gating-proof:
	python3 tests/formal/gating_equivalence.py
	python3 tests/formal/gating_equivalence.py --controls

# Checks of every landing: bench, mutants and coverage, the flow through placement with
# equivalence, the early sign-off and the floorplan targets, on both levels.
ci:
	.ci/checks.sh

# Sign-off of both levels from a clean build: layout to GDS with the ECO stage, the whole
# sign-off run, then the project's own checks, and once the proofs of the surviving mutants and
# of the narrowed gating. Each metal-only ECO in METAL_ECOS (level:name:configuration) is then
# built on its level's released layout and signed off with its own configuration in signoff/.
# Every step runs; the target fails unless each level and ECO ends with SIGNOFF PASS and every
# check and proof passes.
LEVELS := met_asap7 met_ihp
METAL_ECOS := met_asap7:asap7_rehearsal:met_asap7_rehearsal met_ihp:ihp_rehearsal:met_ihp_rehearsal
SIGNOFF_CORES ?= 12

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
	  $(MAKE) --no-print-directory eco LEVEL=$$level ECO=$$eco || failed="$$failed $$eco:layout"; \
	  $(MAKE) --no-print-directory check-eco-scan LEVEL=$$level ECO=$$eco || failed="$$failed $$eco:scan"; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) | tee build/$$level/eco/signoff_$$eco.log; \
	  tail -1 build/$$level/eco/signoff_$$eco.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$eco:signoff"; \
	done; \
	$(MAKE) --no-print-directory mutant-proofs || failed="$$failed mutant-proofs"; \
	$(MAKE) --no-print-directory gating-proof || failed="$$failed gating-proof"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level, ECO, check and proof passed"
