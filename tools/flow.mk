# Command lines of the team's tools: gatesyn (synthesis), laypnr (the stages of
# OpenROAD-flow-scripts, layout checks and reports) and eqcheck (equivalence). Included by the top Makefile, which
# sets LEVEL, TOP, KIT, PLATFORM, RTL_FILES, FLOW_SDC (the file that tools read), FLOW_SDC_SOURCE,
# SYNTH_SDC, FLOW_CONFIG, BUILD and NUM_CORES.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
WORK_HOME := $(abspath $(BUILD)/flow)
RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(TOP)/base
STAMPS := $(BUILD)/stamps

# Content stamps
# A stage restarts when the content of its inputs or settings changes, not their dates, so a
# build folder kept from another checkout stays valid. A stamp holds the hash of its inputs
# and is rewritten only when that hash changes; the stage depends on the stamp.
LAYOUT_SETTINGS := $(filter-out LEVEL=% NUM_CORES=%,$(MAKEOVERRIDES))

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sha: $(SYNTH_SDC) $(RTL_FILES) FORCE
	$(call write_stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,$(subst NUM_CORES=$(NUM_CORES),,$(SYNTH_COMMAND)))

$(STAMPS)/floorplan.sha: FORCE
	$(call write_stamp,$(FLOW_CONFIG) $(filter-out $(FLOW_CONFIG),$(wildcard $(dir $(FLOW_CONFIG))config.mk)) $(wildcard flow/$(KIT)/pdn.tcl flow/$(KIT)/tracks.tcl \
	  flow/$(KIT)/global_route.tcl flow/common/floorplan.tcl flow/common/post_floorplan.tcl \
	  flow/common/pins.tcl flow/common/scan_swap.tcl) $(LEVEL_HOOKS),$(LAYOUT_SETTINGS))

$(STAMPS)/global_place.sha: FORCE
	$(call write_stamp,$(wildcard flow/common/placement_guides.tcl flow/common/post_global_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/spare_cells.tcl) $(LEVEL_HOOKS),$(LAYOUT_SETTINGS))

# A level's own hooks are flow/KIT/CONFIG_*.tcl, beside its flow configuration CONFIG.mk.
LEVEL_HOOKS = $(wildcard flow/$(KIT)/$(basename $(notdir $(FLOW_CONFIG)))_*.tcl)

$(STAMPS)/cts.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,flow/$(KIT)/route.mk $(FLOW_SDC) $(wildcard flow/common/pre_cts.tcl \
	  flow/common/post_cts.tcl) $(LEVEL_HOOKS),$(LAYOUT_SETTINGS))

$(STAMPS)/route.sha: FORCE
	$(call write_stamp,$(wildcard flow/common/pre_global_route.tcl flow/$(KIT)/pre_detail_route.tcl),)

$(STAMPS)/eco.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,$(FLOW_SDC) $(wildcard flow/eco/eco.tcl flow/$(KIT)/layer_rc.tcl) flow/common/extract_spef.tcl,$(ECO_EXTRACTION_SETTINGS))

$(STAMPS)/final_reports.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,$(MODE_SDCS) $(FLOW_SDC) flow/common/report_final_timing.tcl \
	  flow/common/load_layout_timing.tcl,)

$(STAMPS)/eqcheck.sha: FORCE
	$(call write_stamp,tools/eqcheck_netlist.tcl tools/flow.mk,)

$(STAMPS)/place_reports.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,$(FLOW_SDC) flow/common/write_def.tcl flow/common/check_place.tcl \
	  flow/common/report_timing.tcl,)

# Synthesis
# synth_command takes the RTL files and the output folder.
synth_command = KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(TOP) NUM_CORES=$(NUM_CORES) \
  SYNTH_SOURCES="$(1)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_NETLIST=$(2)/$(TOP).v SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2)/reports \
  $(GATESYN) --run-record $(2)/run.json tools/synth.tcl
SYNTH_COMMAND = $(call synth_command,$(RTL_FILES),$(SYNTH_DIR))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# OpenROAD-flow-scripts, stage by stage, on laypnr
# The netlist and the SDC are copied in here, and only when their content changed, rather than
# by the flow's own synthesis step, which copies them on every call and so restarts every
# stage. For the same reason the flow does not see the dates of these two files, of the grid
# script and of the global-route hooks, whose content the floorplan and route stamps cover.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc -o $(abspath flow/$(KIT)/pdn.tcl) \
  -o $(abspath flow/$(KIT)/global_route.tcl) -o $(abspath flow/common/pre_global_route.tcl)

define copy_if_changed
	@mkdir -p $(@D)
	@if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(RESULTS)/1_synth.odb; echo "$(notdir $@): new content"; fi
endef

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	$(copy_if_changed)

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	$(copy_if_changed)

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -f $@

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha
	rm -f $@

ORFS_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_1_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(ORFS_INPUTS) FORCE
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(ORFS_INPUTS) $(RESULTS)/3_3_place_gp.odb FORCE
	$(ORFS) place

$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts.sha
	rm -f $@

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha
	rm -f $@

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(RESULTS)/4_1_cts.odb FORCE
	$(ORFS) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb FORCE
	$(ORFS) route

# Global route alone, to judge the congestion before the detailed router starts
global_route: $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb FORCE
	$(ORFS) grt

# ECO and final views
# The ECO reads the routed database and writes the flow's last input, 6_1_fill.odb, of a
# variant of its own; the flow's final report then extracts it and writes DEF, netlist and
# SPEF, and KLayout merges the GDS. Both run with the flow's settings through its make file.
ECO_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(TOP)/eco
ECO_LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(TOP)/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

# Parasitics of the ECO
# On IHP every repair round is timed on the hand-off's SPEF of each corner, which OpenROAD
# extracts from a DEF of the round's layout as the sign-off does. laypnr's own extraction prices
# IHP's vias at the platform's estimate of 2 ohms and has no corner factor. ASAP7 keeps it, as its
# sign-off read it within 3 ps and the kit's LEF gives the hand-off's extraction no via resistance.
# ECO_SPEFS has one SPEF for each of the flow's CORNERS, in their order.
ECO_SPEFS_ihp = $(TOP)_rcmax.spef $(TOP)_rcmin.spef
ECO_EXTRACTION_SETTINGS = $(EXTRACTION_RULES_$(KIT)) $(SPEF_SCALES_$(KIT)) $(ECO_SPEFS_$(KIT))

ifeq ($(START_LEVEL),)
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sha
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ROUTED_DB=$< \
	  ECO_CORNER_SPEFS="$(ECO_SPEFS_$(KIT))" \
	  ECO_EXTRACTION="$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit $(abspath flow/common/extract_spef.tcl)" \
	  LEF_FILES="$(HANDOFF_LEFS)" EXTRACTION_RULES=$(EXTRACTION_RULES_$(KIT)) SPEF_SCALES="$(SPEF_SCALES_$(KIT))" \
	  > /dev/null || { tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1; }
	@grep "^ECO " $(ECO_LOGS)/5_4_eco.log
else

# Timing ECO of another level's routed layout
# A level with START_LEVEL = LEVEL is not laid out itself. Its ECO stage starts from that level's
# final layout, whose scan chains and spare record are the level's.
START_DIR = build/$(START_LEVEL)/final
TIMING_ECO_CHANGES = $(ECO_RESULTS)/changes.txt

$(START_DIR)/$(TOP).odb:
	@echo "make: the start $(START_DIR) is not built (make final LEVEL=$(START_LEVEL))"; exit 1

$(STAMPS)/timing_eco.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,$(FLOW_SDC) $(FLOW_CONFIG) flow/eco/timing_eco.tcl $(START_DIR)/$(TOP).def $(START_DIR)/$(TOP).spef,)

$(ECO_RESULTS)/6_1_fill.odb: $(START_DIR)/$(TOP).odb $(STAMPS)/timing_eco.sha
	@mkdir -p $(@D) $(BUILD)/scan $(BUILD)/spares
	cp build/$(START_LEVEL)/scan/chains.txt $(SCAN_CHAINS)
	cp build/$(START_LEVEL)/spares/inserted.txt $(SPARES_RECORD)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/timing_eco.tcl) RUN_LOG_NAME_STEM=5_4_timing_eco \
	  BASE_DB=$(abspath $(START_DIR)/$(TOP).odb) BASE_SPEF=$(abspath $(START_DIR)/$(TOP).spef) \
	  ECO_CHANGES=$(abspath $(TIMING_ECO_CHANGES)) \
	  > /dev/null || { tail -20 $(ECO_LOGS)/5_4_timing_eco.log; exit 1; }
	@grep "^ECO " $(ECO_LOGS)/5_4_timing_eco.log | grep -v ": hold \|: setup "
endif

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_final.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final.log; exit 1; }

FINAL_DIR := $(BUILD)/final
FINAL_VIEWS := odb def gds v spef sdc
FINAL_DEF := $(FINAL_DIR)/$(TOP).def

$(FINAL_DEF): $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	for view in $(FINAL_VIEWS); do cp $(ECO_RESULTS)/6_final.$$view $(FINAL_DIR)/$(TOP).$$view; done
	$(if $(START_LEVEL),cp $(TIMING_ECO_CHANGES) $(FINAL_DIR)/)

# Setup and hold of the final layout, one session for each mode, both corners in each
MODE_SDCS = $(wildcard $(dir $(FLOW_SDC_SOURCE))func.sdc $(dir $(FLOW_SDC_SOURCE))shift.sdc)
FINAL_TIMING := $(FINAL_DIR)/timing.txt

$(FINAL_TIMING): $(FINAL_DEF) $(STAMPS)/final_reports.sha
	@rm -f $@.tmp
	for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/report_final_timing.tcl) \
	    RUN_LOG_NAME_STEM=timing_$$mode MODE=$$mode MODE_SDC=$(abspath $$sdc) \
	    LAYOUT_DB=$(abspath $(FINAL_DIR)/$(TOP).odb) LAYOUT_SPEF=$(abspath $(FINAL_DIR)/$(TOP).spef) \
	    > $(FINAL_DIR)/timing_$$mode.rpt 2>&1 || { tail -20 $(FINAL_DIR)/timing_$$mode.rpt; exit 1; }; \
	  grep "^mode " $(FINAL_DIR)/timing_$$mode.rpt >> $@.tmp; done
	@mv $@.tmp $@
	@cat $@

# Metal-only ECO
# make eco ECO=NAME applies eco/NAME/patch.txt to the released layout in a flow variant of its
# own, routes the nets whose pins changed, and writes the variant's views, spare table, scan
# chain table, timing and changed layers to build/LEVEL/eco/NAME. It fails on a patch that it
# can't apply and on a chain that differs from the base table.
ECO ?=
METAL_ECO_DIR = $(BUILD)/eco/$(ECO)
METAL_ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(TOP)/eco_$(ECO)
METAL_ECO_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(TOP)/eco_$(ECO)
METAL_ECO_ORFS = $(ORFS) FLOW_VARIANT=eco_$(ECO)

# A patch of one kit alone is eco/NAME/patch_KIT.txt. An ECO folder with write_patch.tcl has its
# patches written by it from the released database (make eco-patch), and committed. PATCH_DIR
# writes them elsewhere, to compare with the committed ones. The script also reads the spare
# check's report on that database, made again first, and writes a table beside the patch, named
# as PATCH_TABLE_NAME gives (table_KIT.txt by default).
PATCH_DIR ?= eco/$(ECO)
PATCH_TABLE = $(or $(PATCH_TABLE_$(ECO)),table)_$(KIT).txt
PATCH_SPARES_REPORT = build/checks/$(LEVEL)/spares/report.txt
METAL_ECO_PATCH = $(firstword $(wildcard eco/$(ECO)/patch_$(KIT).txt eco/$(ECO)/patch.txt))

# A patch that names the nets of an older layout can still apply and route, so make eco writes
# it again on the released database first and stops on any difference.
PATCH_DIFFERS = make eco: the committed patch of $(ECO) differs from the one written again on $(FINAL_DIR)/$(TOP).odb

.PHONY: eco eco-patch
eco-patch:
	@test -n "$(ECO)" -a -f eco/$(ECO)/write_patch.tcl || { echo "make eco-patch: give ECO=NAME, with eco/NAME/write_patch.tcl"; exit 1; }
	@test -f $(FINAL_DIR)/$(TOP).odb -a -f $(SPARES_RECORD) || { echo "make eco-patch: the released layout of $(LEVEL) is not built"; exit 1; }
	@mkdir -p $(PATCH_DIR) && rm -f $(PATCH_SPARES_REPORT)
	@$(MAKE) --no-print-directory check-spares LEVEL=$(LEVEL) VARIANT= > /dev/null \
	  || { echo "make eco-patch: the spare check fails on $(FINAL_DIR), see $(PATCH_SPARES_REPORT)"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco_patch run RUN_SCRIPT=$(abspath eco/$(ECO)/write_patch.tcl) RUN_LOG_NAME_STEM=write_patch_$(ECO) \
	  BASE_DB=$(abspath $(FINAL_DIR)/$(TOP).odb) SPARES_FILE=$(abspath $(SPARES_RECORD)) \
	  SPARES_REPORT=$(abspath $(PATCH_SPARES_REPORT)) \
	  PATCH_OUT=$(abspath $(PATCH_DIR)/patch_$(KIT).txt) TABLE_OUT=$(abspath $(PATCH_DIR)/$(PATCH_TABLE)) \
	  > /dev/null || { grep -h "^ERROR\|^Error" $(WORK_HOME)/logs/$(PLATFORM)/$(TOP)/eco_patch/write_patch_$(ECO).log | tail -5; exit 1; }
	@cat $(PATCH_DIR)/$(PATCH_TABLE)

# Patches written again into a folder and compared with the committed ones: ECO, level, folder
# and the message of a difference
define patch_written_again
	@rm -rf $(3) && mkdir -p $(3)
	$(MAKE) --no-print-directory eco-patch LEVEL=$(2) ECO=$(1) VARIANT= PATCH_DIR=$(abspath $(3)) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
	@for file in $(3)/*; do \
	  cmp -s $$file eco/$(1)/$${file##*/} || { diff eco/$(1)/$${file##*/} $$file | head -10; echo "$(4)"; exit 1; }; \
	  echo "written again and equal to eco/$(1)/$${file##*/}"; done
endef

eco:
	@test -n "$(ECO)" -a -n "$(METAL_ECO_PATCH)" || { echo "make eco: give ECO=NAME, with the patch in eco/NAME/patch.txt or patch_$(KIT).txt"; exit 1; }
	@test -f $(FINAL_DIR)/$(TOP).odb -a -f $(FINAL_DEF) -a -f $(SCAN_CHAINS) -a -f $(FINAL_TIMING) \
	  || { echo "make eco: the released layout of $(LEVEL) is not built (make final final_timing)"; exit 1; }
	@rm -rf $(METAL_ECO_DIR) $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) && mkdir -p $(METAL_ECO_DIR)
	@date +%s > $(METAL_ECO_DIR)/started
	$(if $(wildcard eco/$(ECO)/write_patch.tcl),$(call patch_written_again,$(ECO),$(LEVEL),$(METAL_ECO_DIR)/patch,$(PATCH_DIFFERS)))
	$(METAL_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/metal_eco.tcl) RUN_LOG_NAME_STEM=5_4_metal_eco \
	  BASE_DB=$(abspath $(FINAL_DIR)/$(TOP).odb) ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) \
	  ECO_DIR=$(abspath $(METAL_ECO_DIR)) SPARES_FILE=$(abspath $(SPARES_RECORD)) \
	  > /dev/null || { grep -h "^ECO\|^Error" $(METAL_ECO_LOGS)/5_4_metal_eco.log | tail -20; exit 1; }
	@grep "^ECO " $(METAL_ECO_LOGS)/5_4_metal_eco.log
	@grep "Number of violations" $(METAL_ECO_LOGS)/5_4_metal_eco.log | tail -1 | sed 's/.*= *\([0-9]*\).*/ECO route violations: \1/' \
	  | tee $(METAL_ECO_DIR)/summary.part
	$(METAL_ECO_ORFS) do-6_report do-gds > $(METAL_ECO_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/6_final.log; exit 1; }
	for view in $(FINAL_VIEWS); do cp $(METAL_ECO_RESULTS)/6_final.$$view $(METAL_ECO_DIR)/$(TOP).$$view; done
	$(METAL_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/scan_chains.tcl) RUN_LOG_NAME_STEM=scan_chains \
	  LAYOUT_DB=$(abspath $(METAL_ECO_DIR)/$(TOP).odb) BASE_CHAINS=$(abspath $(SCAN_CHAINS)) ECO_NAME=$(ECO) \
	  ECO_RENAMES=$(abspath $(METAL_ECO_DIR)/renames.txt) CHAINS_OUT=$(abspath $(METAL_ECO_DIR)/chains.txt) \
	  > /dev/null || { grep -h "^ECO\|^Error" $(METAL_ECO_LOGS)/scan_chains.log | tail -22; exit 1; }
	@grep -h "^ECO " $(METAL_ECO_LOGS)/scan_chains.log | tee -a $(METAL_ECO_DIR)/summary.part
	@rm -f $(METAL_ECO_DIR)/timing.txt
	for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  $(METAL_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_final_timing.tcl) \
	    RUN_LOG_NAME_STEM=timing_$$mode MODE=$$mode MODE_SDC=$(abspath $$sdc) \
	    LAYOUT_DB=$(abspath $(METAL_ECO_DIR)/$(TOP).odb) LAYOUT_SPEF=$(abspath $(METAL_ECO_DIR)/$(TOP).spef) \
	    > $(METAL_ECO_DIR)/timing_$$mode.rpt 2>&1 || { tail -20 $(METAL_ECO_DIR)/timing_$$mode.rpt; exit 1; }; \
	  grep "^mode " $(METAL_ECO_DIR)/timing_$$mode.rpt >> $(METAL_ECO_DIR)/timing.txt; done
	@rm -f $(METAL_ECO_DIR)/endpoints.txt
	@if [ -f eco/$(ECO)/endpoints.txt ]; then for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  for side in before:$(FINAL_DIR) after:$(METAL_ECO_DIR); do dir=$${side#*:}; \
	    $(METAL_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/endpoint_timing.tcl) RUN_LOG_NAME_STEM=endpoints_$${side%%:*}_$$mode \
	      MODE=$$mode MODE_SDC=$(abspath $$sdc) ECO_ENDPOINTS=$(abspath eco/$(ECO)/endpoints.txt) \
	      LAYOUT_DB=$(abspath $$dir/$(TOP).odb) LAYOUT_SPEF=$(abspath $$dir/$(TOP).spef) > $(METAL_ECO_DIR)/endpoints.log 2>&1 \
	      || { grep -h "^ERROR\|^Error" $(METAL_ECO_DIR)/endpoints.log | tail -5; exit 1; }; \
	    grep "^endpoint " $(METAL_ECO_DIR)/endpoints.log | sed "s/^/$${side%%:*}: /" >> $(METAL_ECO_DIR)/endpoints.txt; \
	  done; done; rm -f $(METAL_ECO_DIR)/endpoints.log; fi
	$(PYTHON_EXE) flow/eco/changed_layers.py --lef $(call orfs_variable,TECH_LEF) --base $(FINAL_DEF) \
	  --variant $(METAL_ECO_DIR)/$(TOP).def --renames $(METAL_ECO_DIR)/renames.txt \
	  --rerouted $(METAL_ECO_DIR)/rerouted.txt --out $(METAL_ECO_DIR)/layers.txt > $(METAL_ECO_DIR)/layers.log \
	  || { cat $(METAL_ECO_DIR)/layers.log; exit 1; }
	@cat $(METAL_ECO_DIR)/layers.log | tee -a $(METAL_ECO_DIR)/summary.part
	@{ echo "ECO $(ECO) on $(LEVEL), from $(FINAL_DIR)/$(TOP).odb, written by make eco"; \
	  grep -h "^ECO \(spares\|cells\|nets\|renames\)" $(METAL_ECO_LOGS)/5_4_metal_eco.log; \
	  grep -h "^ECO wiring" $(METAL_ECO_LOGS)/5_4_metal_eco.log; \
	  cat $(METAL_ECO_DIR)/summary.part; \
	  sed 's/^/before: /' $(FINAL_TIMING); sed 's/^/after:  /' $(METAL_ECO_DIR)/timing.txt; \
	  echo "ECO run time: $$(( $$(date +%s) - $$(cat $(METAL_ECO_DIR)/started) )) s"; } > $(METAL_ECO_DIR)/summary.txt
	@rm -f $(METAL_ECO_DIR)/summary.part $(METAL_ECO_DIR)/layers.log $(METAL_ECO_DIR)/started
	@cat $(METAL_ECO_DIR)/summary.txt
	@grep -q "^ECO route violations: 0$$" $(METAL_ECO_DIR)/summary.txt \
	  && grep -q "^ECO wiring faults after routing: 0$$" $(METAL_ECO_DIR)/summary.txt \
	  || { echo "make eco: the router left violations or wiring faults"; exit 1; }

# Synthesis of an ECO's patched RTL
# make eco-synth ECO=NAME runs the frozen synthesis script on the RTL that designs/LEVEL_NAME.json
# names (the copy that make eco-source patches), for the equivalence checks of the ECO's sign-off.
ECO_DESIGN = designs/$(LEVEL)_$(ECO).json
ECO_SYNTH_DIR = $(BUILD)/eco_synth/$(ECO)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-synth
eco-synth:
	@test -n "$(ECO)" -a -f $(ECO_DESIGN) || { echo "make eco-synth: give ECO=NAME, with the design in $(ECO_DESIGN)"; exit 1; }
	@for file in $(ECO_RTL_FILES); do test -f $$file || { echo "make eco-synth: $$file is missing (make eco-source ECO=$(ECO))"; exit 1; }; done
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_command,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(ECO_SYNTH_DIR)/synth.log; rm -f $(ECO_SYNTH_DIR)/$(TOP).v; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# Hand-off views
# The netlist takes the RTL's port order from the synthesized netlist, the final one having
# its ports sorted by name. The SPEF files are extracted again by OpenROAD, as sign-off does,
# since laypnr has no adjust_rc to scale capacitance and its own extraction reads more
# capacitance than the sign-off's on both kits. Each corner's Liberty is written in a
# session of its own, on the SPEF of its corner, and the slow session also writes the
# abstract. The mode constraints are resolved on the layout, so that they read on their own.
# With VARIANT=NAME the views are built from a metal-only ECO's variant in build/LEVEL/eco/NAME,
# with the chain table that the ECO stage traced, into build/LEVEL/handoff_NAME.
VARIANT ?=
SCAN_CHAINS := $(BUILD)/scan/chains.txt
SPARES_RECORD := $(BUILD)/spares/inserted.txt
HANDOFF_SOURCE := $(if $(VARIANT),$(BUILD)/eco/$(VARIANT),$(FINAL_DIR))
HANDOFF_CHAINS := $(if $(VARIANT),$(HANDOFF_SOURCE)/chains.txt,$(SCAN_CHAINS))
HANDOFF_DIR := $(BUILD)/handoff$(if $(VARIANT),_$(VARIANT))
HANDOFF_LOGS := $(BUILD)/handoff$(if $(VARIANT),_$(VARIANT))_logs

# Extraction rules, the SPEF files with the factor on their capacitance, and the SPEF that
# each Liberty view reads. ASAP7 has one set of rules, which serves every corner.
EXTRACTION_RULES_asap7 = $(PLATFORM_DIR)/rcx_patterns.rules
SPEF_SCALES_asap7 = $(TOP).spef 1.0
VIEW_SPEFS_asap7 = slow:$(TOP).spef typical:$(TOP).spef fast:$(TOP).spef

EXTRACTION_RULES_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SPEF_SCALES_ihp = $(TOP)_rcmax.spef 1.12 $(TOP)_rcnom.spef 1.0 $(TOP)_rcmin.spef 0.88
VIEW_SPEFS_ihp = slow:$(TOP)_rcmax.spef typical:$(TOP)_rcnom.spef fast:$(TOP)_rcmin.spef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _slow.lib _typical.lib _fast.lib \
  _func.sdc _shift.sdc _pins.tcl _scan_chains.txt _spares.txt) $(addprefix $(HANDOFF_DIR)/,$(filter %.spef,$(SPEF_SCALES_$(KIT))))
HANDOFF_SCRIPTS := $(addprefix flow/common/,order_ports.tcl extract_spef.tcl write_views.tcl lef_outline.tcl \
  write_mode_sdc.tcl write_pins.tcl scan_chain_table.tcl spare_table.py) tools/view_timer.tcl
HANDOFF_LEFS = $(call orfs_variable,TECH_LEF) $(call orfs_variable,SC_LEF) $(call orfs_variable,ADDITIONAL_LEFS)
HANDOFF_PATH = $(abspath $(HANDOFF_DIR))

$(STAMPS)/handoff.sha: $(FLOW_SDC) FORCE
	$(call write_stamp,$(FLOW_SDC) $(MODE_SDCS) $(HANDOFF_SCRIPTS),$(EXTRACTION_RULES_$(KIT)) $(SPEF_SCALES_$(KIT)) $(VIEW_SPEFS_$(KIT)))

$(HANDOFF_VIEWS) &: $(HANDOFF_SOURCE)/$(TOP).def $(HANDOFF_CHAINS) $(SPARES_RECORD) $(STAMPS)/handoff.sha
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_SOURCE)/$(TOP).gds $(HANDOFF_DIR)/
	tclsh flow/common/order_ports.tcl $(NETLIST) $(HANDOFF_SOURCE)/$(TOP).v $(HANDOFF_DIR)/$(TOP).v
	LEF_FILES="$(HANDOFF_LEFS)" LAYOUT_DEF=$(HANDOFF_SOURCE)/$(TOP).def EXTRACTION_RULES=$(EXTRACTION_RULES_$(KIT)) \
	SPEF_SCALES="$(SPEF_SCALES_$(KIT))" SPEF_DIR=$(HANDOFF_DIR) \
	$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/common/extract_spef.tcl \
	  > $(HANDOFF_LOGS)/extract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	@grep "^SPEF: " $(HANDOFF_LOGS)/extract.log
	corners="$(call orfs_variable,CORNERS)"; set -- $$corners; corner_spefs=""; \
	for view in slow:$$1 typical:$(call orfs_variable,TYPICAL_CORNER) fast:$$2; do \
	  name=$${view%%:*}; corner=$${view#*:}; \
	  for pair in $(VIEW_SPEFS_$(KIT)); do test $${pair%%:*} = $$name && spef=$(HANDOFF_PATH)/$${pair#*:}; done; \
	  corner_spefs="$$corner_spefs $$corner $$spef"; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$name \
	    VIEW_NAME=$$name VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_PATH) VIEW_SPEF=$$spef \
	    VIEW_TIMER_SETTINGS=$(abspath tools/view_timer.tcl) \
	    LAYOUT_DB=$(abspath $(HANDOFF_SOURCE)/$(TOP).odb) \
	    $$(test $$name = slow && echo ABSTRACT_LEF=$(abspath $(HANDOFF_LOGS))/abstract.lef) \
	    > $(HANDOFF_LOGS)/views_$$name.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$$name.log; exit 1; }; \
	done; \
	for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_mode_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$$mode \
	    MODE_SDC=$(abspath $$sdc) PROJECT_ROOT=$(CURDIR) CORNER_SPEFS="$$corner_spefs" \
	    LAYOUT_DB=$(abspath $(HANDOFF_SOURCE)/$(TOP).odb) SDC_OUT=$(HANDOFF_PATH)/$(TOP)_$$mode.sdc \
	    > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	  grep -h "^Constraints: " $(HANDOFF_LOGS)/sdc_$$mode.log; \
	done
	tclsh flow/common/lef_outline.tcl $(HANDOFF_LOGS)/abstract.lef $(HANDOFF_SOURCE)/$(TOP).def $(HANDOFF_DIR)/$(TOP).lef
	LEF_FILES="$(HANDOFF_LEFS)" LAYOUT_DEF=$(HANDOFF_SOURCE)/$(TOP).def PINS_OUT=$(HANDOFF_DIR)/$(TOP)_pins.tcl \
	$(LAYPNR) -exit -threads $(NUM_CORES) flow/common/write_pins.tcl > $(HANDOFF_LOGS)/pins.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/pins.log; exit 1; }
	@grep "^Pins: " $(HANDOFF_LOGS)/pins.log
	tclsh flow/common/scan_chain_table.tcl $(HANDOFF_CHAINS) $(TOP) $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	python3 flow/common/spare_table.py --def $(HANDOFF_SOURCE)/$(TOP).def --lef $(HANDOFF_LEFS) --record $(SPARES_RECORD) \
	  --out $(HANDOFF_DIR)/$(TOP)_spares.txt
	@ls -l $(HANDOFF_VIEWS)

# The flow's variables, as a make call prints them
orfs_variable = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# Slow corner: the first of the flow's CORNERS
SLOW_CORNER = $(shell echo $(firstword $(call orfs_variable,CORNERS)) | tr a-z A-Z)

# Placed DEF for the early sign-off run and for pictures
$(PLACED_DEF): $(RESULTS)/3_place.odb $(STAMPS)/place_reports.sha
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit -threads $(NUM_CORES) flow/common/write_def.tcl \
	  > $(PLACE_DIR)/write_def.log 2>&1 || { tail -20 $(PLACE_DIR)/write_def.log; rm -f $@; exit 1; }

# Checks of the placed design
# An SDC object that matches nothing is only a warning of the timer (STA-0349 instance,
# STA-0363 pin, STA-0366 port, and STA-047x for an exception left empty), so the log is
# searched for those.
PLACE_CHECK := $(PLACE_DIR)/checks.log

$(PLACE_CHECK): $(RESULTS)/3_place.odb $(STAMPS)/place_reports.sha
	@mkdir -p $(@D)
	LAYOUT_DB=$< TIMING_SDC=$(FLOW_SDC) LIB_FILES="$(call orfs_variable,$(SLOW_CORNER)_LIB_FILES)" \
	$(LAYPNR) -exit -threads $(NUM_CORES) flow/common/check_place.tcl > $@.tmp 2>&1 \
	  || { grep -v "^read " $@.tmp | tail -40; exit 1; }
	@if grep -E "STA-03(49|63|66)|STA-047[0-9]" $@.tmp; then \
	  echo "Constraints name objects that the netlist lacks"; exit 1; fi
	@mv $@.tmp $@
	@grep "^Checks passed" $@

# Setup and hold after placement at the slow corner
PLACE_TIMING := $(PLACE_DIR)/timing_slow.rpt

$(PLACE_TIMING): $(RESULTS)/3_place.odb $(STAMPS)/place_reports.sha
	@mkdir -p $(@D)
	LAYOUT_DB=$< TIMING_SDC=$(FLOW_SDC) SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	LIB_FILES="$(call orfs_variable,$(SLOW_CORNER)_LIB_FILES)" \
	$(LAYPNR) -exit -threads $(NUM_CORES) flow/common/report_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -v "^read " $@.log > $@
	@grep -h "^tns\|^wns\|^worst slack" $@

# Equivalence of the placed netlist to the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the build
# folder's real path with its inputs one folder below. The reference is gatesyn's word-level
# reading of the RTL; synthesis's stages guide the search. Scan is held off, and the scan
# outputs, which the chains drive and the RTL ties low, are taken off both sides.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQUIVALENCE_VERDICT := $(BUILD)/eqcheck/verdict.txt
define EQCHECK_JOB_TEXT
input_paths:
  - [inputs/reference.v, inputs/reference.v.boxes]
  - [inputs/placed.v, inputs/reference.v.boxes]
verilog_design1_top: $(TOP)
verilog_design2_top: $(TOP)
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: [inputs/stages]
threads: $(NUM_CORES)
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
endef
comma := ,
space := $(subst ,, )
EQCHECK_LIBS = $(call orfs_variable,$(SLOW_CORNER)_LIB_FILES)

$(EQUIVALENCE_VERDICT): private export EQCHECK_JOB = $(EQCHECK_JOB_TEXT)

$(EQUIVALENCE_VERDICT): $(RESULTS)/3_place.odb $(NETLIST) $(STAMPS)/eqcheck.sha
	@rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/inputs
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/inputs/reference.v --findings $(EQCHECK_DIR)/inputs/reference.findings $(RTL_FILES) \
	  > $(BUILD)/eqcheck/reference.log 2>&1 || { tail -20 $(BUILD)/eqcheck/reference.log; exit 1; }
	LAYOUT_DB=$< NETLIST_OUT=$(EQCHECK_DIR)/inputs/placed.v \
	$(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(BUILD)/eqcheck/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/eqcheck/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/inputs/stages
	@printf '%s\n' "$$EQCHECK_JOB" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o "Verdict: .*" $(EQCHECK_DIR)/run.log | tee $@

.PHONY: FORCE
FORCE:
