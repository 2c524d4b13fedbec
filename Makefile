# ULSYNC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := flow

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Runs repeat exactly only at a fixed thread count: four up to placement, eight after it,
# and twelve for detailed routing, which runs alone in the chain and takes most of its time
THREADS := 4
BACKEND_THREADS := 8
ROUTE_THREADS := 12

# A size study synthesizes with another lane count into its own folder, e.g. make synth LANES=3
LANES ?=
ifeq ($(LANES),)
BUILD_DIR := $(CURDIR)/build
else
BUILD_DIR := $(CURDIR)/build/lanes$(LANES)
endif

TECH_DIR := $(BUILD_DIR)/tech
STAMPS := $(BUILD_DIR)/stamps
OPENROAD := openroad -no_splash -no_init -threads $(THREADS) -exit
export BUILD_DIR TECH_DIR THREADS
export FLOW_DIR := $(CURDIR)/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_VIEWS := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(wildcard $(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p20V_25C.lib) \
	$(foreach sram,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(SRAM_DIR)/lef/$(sram).lef $(wildcard $(SRAM_DIR)/lib/$(sram)_*.lib))
RTL_DIR ?= $(CURDIR)/rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

.PHONY: flow tech synth floorplan pdn gpl place check-floorplan image clean-build FORCE

flow: place

# Write a stage's input hash, and touch it only when the hash changes, so that a stage reruns
# when the content of its inputs changes and not their dates.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run a stage and report its wall time
define timed
	@echo "== $(1)"
	@start=$$(date +%s); $(2); \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/$(1)/runtime.txt; \
	echo "== $(1) done in $$(cat $(BUILD_DIR)/$(1)/runtime.txt)"
endef

# Technology set-up
tech: $(TECH_DIR)/setup.tcl

$(STAMPS)/tech.sha256: FORCE
	$(call hash_inputs,flow/techgen.tcl $(KIT_VIEWS),)

$(TECH_DIR)/setup.tcl: $(STAMPS)/tech.sha256
	@mkdir -p $(TECH_DIR)
	$(call timed,tech,tclsh flow/techgen.tcl $(TECH_DIR) 2>&1 | tee $(TECH_DIR)/techgen.log)

# Synthesis
synth: $(BUILD_DIR)/synth/1_synth.odb

$(STAMPS)/synth.sha256: FORCE | $(TECH_DIR)/setup.tcl
	$(call hash_inputs,$(RTL) flow/config.mk flow/synth_keep.tcl constraints/func.sdc $(TECH_DIR)/roles.mk,LANES=$(LANES))

$(BUILD_DIR)/synth/1_synth.odb: $(STAMPS)/synth.sha256
	@rm -rf $(BUILD_DIR)/synth
	@mkdir -p $(BUILD_DIR)/synth
	$(call timed,synth,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		PROJECT_DIR=$(CURDIR) RTL_DIR=$(RTL_DIR) TECH_DIR=$(TECH_DIR) LANES=$(LANES) NUM_CORES=$(THREADS) \
		WORK_HOME=$(BUILD_DIR)/synth RESULTS_DIR=$(BUILD_DIR)/synth LOG_DIR=$(BUILD_DIR)/synth/logs \
		REPORTS_DIR=$(BUILD_DIR)/synth/reports OBJECTS_DIR=$(BUILD_DIR)/synth/objects \
		synth > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -40 $(BUILD_DIR)/synth/synth.log; exit 1; })
	@sed -n '/Number of cells\|Chip area\|cells$$/p' $(BUILD_DIR)/synth/reports/synth_stat.txt | head -3

# Floorplan, with scan replacement
floorplan: $(BUILD_DIR)/floorplan/ulsync.odb

$(STAMPS)/floorplan.sha256: FORCE | $(BUILD_DIR)/synth/1_synth.odb
	$(call hash_inputs,flow/floorplan.tcl flow/session.tcl flow/scan_replace.tcl flow/flow.sdc constraints/func.sdc \
		$(TECH_DIR)/setup.tcl $(TECH_DIR)/tracks.tcl $(BUILD_DIR)/synth/1_synth.odb,THREADS=$(THREADS))

$(BUILD_DIR)/floorplan/ulsync.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D)
	$(call timed,floorplan,$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log)

# Power grid
pdn: $(BUILD_DIR)/pdn/ulsync.odb

$(STAMPS)/pdn.sha256: FORCE | $(BUILD_DIR)/floorplan/ulsync.odb
	$(call hash_inputs,flow/pdn.tcl flow/session.tcl $(TECH_DIR)/setup.tcl $(BUILD_DIR)/floorplan/ulsync.odb,THREADS=$(THREADS))

$(BUILD_DIR)/pdn/ulsync.odb: $(STAMPS)/pdn.sha256
	@mkdir -p $(@D)
	$(call timed,pdn,$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log)

# Global placement, pin placement and scan stitching
gpl: $(BUILD_DIR)/gpl/ulsync.odb

$(STAMPS)/gpl.sha256: FORCE | $(BUILD_DIR)/pdn/ulsync.odb
	$(call hash_inputs,flow/global_place.tcl flow/session.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/flow.sdc \
		constraints/func.sdc $(TECH_DIR)/setup.tcl flow/layer_rc.tcl $(BUILD_DIR)/pdn/ulsync.odb,THREADS=$(THREADS))

$(BUILD_DIR)/gpl/ulsync.odb: $(STAMPS)/gpl.sha256
	@mkdir -p $(@D)
	$(call timed,gpl,$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/gpl.log)

# Repair and legalization
place: $(BUILD_DIR)/place/ulsync.odb

$(STAMPS)/place.sha256: FORCE | $(BUILD_DIR)/gpl/ulsync.odb
	$(call hash_inputs,flow/place.tcl flow/rebuffer_chains.tcl flow/session.tcl flow/flow.sdc constraints/func.sdc \
		$(TECH_DIR)/setup.tcl flow/layer_rc.tcl $(BUILD_DIR)/gpl/ulsync.odb,THREADS=$(THREADS))

$(BUILD_DIR)/place/ulsync.odb: $(STAMPS)/place.sha256
	@mkdir -p $(@D)
	$(call timed,place,$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log)

# Floorplan and scan targets on the placed database
# CHECKED_STAGE=gpl checks the globally placed one instead, before legalization, and CHECK_DB
# names another database of that stage.
CHECKED_STAGE ?= place
check-floorplan: $(BUILD_DIR)/$(CHECKED_STAGE)/ulsync.odb
	CHECKED_STAGE=$(CHECKED_STAGE) CHECK_DB=$${CHECK_DB:-$<} $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep -v "INFO ODB-0" \
		| tee $(BUILD_DIR)/$(CHECKED_STAGE)/check_floorplan.log

# Picture of the placed layout
image: $(BUILD_DIR)/place/ulsync.png

$(BUILD_DIR)/place/ulsync.png: $(BUILD_DIR)/place/ulsync.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/place/ulsync.def \
		-rd lef_files="$$(sed -n 's/^set lefs {\(.*\)}$$/\1/p' $(TECH_DIR)/setup.tcl)" -rd image_file=$@ 2>&1 | grep -v "No mapping"

# Clock trees, routing and the final views
include flow/backend.mk

clean-build:
	rm -rf $(BUILD_DIR)/tech $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/gpl $(BUILD_DIR)/place \
		$(BUILD_DIR)/cts $(BUILD_DIR)/grt $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final $(BUILD_DIR)/views $(STAMPS)

# Continuous integration checks
.PHONY: ci
ci:
	bash scripts/ci.sh
