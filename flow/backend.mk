# ULSYNC back-end stages, included by the Makefile

STAGE_INPUTS := flow/session.tcl flow/flow.sdc constraints/func.sdc $(TECH_DIR)/setup.tcl flow/layer_rc.tcl
BACKEND_OPENROAD := THREADS=$(BACKEND_THREADS) openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit
ROUTE_OPENROAD := THREADS=$(ROUTE_THREADS) openroad -no_splash -no_init -threads $(ROUTE_THREADS) -exit

.PHONY: cts grt route eco final clock-report final-image

# Clock trees, then setup and hold repair on the built tree
cts: $(BUILD_DIR)/cts/ulsync.odb

$(STAMPS)/cts.sha256: FORCE | $(BUILD_DIR)/place/ulsync.odb
	$(call hash_inputs,flow/cts.tcl flow/clock_taps.tcl flow/hold_repair.tcl $(STAGE_INPUTS) $(BUILD_DIR)/place/ulsync.odb,THREADS=$(BACKEND_THREADS))

$(BUILD_DIR)/cts/ulsync.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(@D)
	$(call timed,cts,$(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log)

# Global route with slew, setup and hold repair
grt: $(BUILD_DIR)/grt/ulsync.odb

$(STAMPS)/grt.sha256: FORCE | $(BUILD_DIR)/cts/ulsync.odb
	$(call hash_inputs,flow/global_route.tcl flow/hold_repair.tcl flow/clock_taps.tcl $(STAGE_INPUTS) $(BUILD_DIR)/cts/ulsync.odb,THREADS=$(BACKEND_THREADS))

$(BUILD_DIR)/grt/ulsync.odb: $(STAMPS)/grt.sha256
	@mkdir -p $(@D)
	$(call timed,grt,$(BACKEND_OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/grt.log)

# Detailed route with antenna repair
route: $(BUILD_DIR)/route/ulsync.odb

$(STAMPS)/route.sha256: FORCE | $(BUILD_DIR)/grt/ulsync.odb
	$(call hash_inputs,flow/detail_route.tcl $(STAGE_INPUTS) $(BUILD_DIR)/grt/ulsync.odb,THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/route/ulsync.odb: $(STAMPS)/route.sha256
	@mkdir -p $(@D)
	$(call timed,route,$(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(@D)/route.log)

# Rounds of repair, routing, extraction and connectivity check on the detailed routes
eco: $(BUILD_DIR)/eco/ulsync.odb

$(STAMPS)/eco.sha256: FORCE | $(BUILD_DIR)/route/ulsync.odb
	$(call hash_inputs,flow/eco.tcl flow/rebuffer_chains.tcl flow/extract.tcl flow/spef_scale.tcl flow/hold_repair.tcl $(STAGE_INPUTS) $(BUILD_DIR)/route/ulsync.odb \
		$(PLATFORM_DIR)/rcx_patterns.rules,THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/eco/ulsync.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(@D)
	$(call timed,eco,$(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log)

# Fill, final database, DEF, netlist, GDS and extracted timing
final: $(BUILD_DIR)/final/ulsync.gds

$(STAMPS)/final.sha256: FORCE | $(BUILD_DIR)/eco/ulsync.odb
	$(call hash_inputs,flow/finish.tcl $(STAGE_INPUTS) $(BUILD_DIR)/eco/ulsync.odb \
		$(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds,THREADS=$(BACKEND_THREADS))

$(BUILD_DIR)/final/ulsync.gds: $(STAMPS)/final.sha256
	@mkdir -p $(BUILD_DIR)/final
	$(call timed,final,$(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/finish.log)

# Core clock insertion delay and skew at every corner
clock-report: $(BUILD_DIR)/final/ulsync.gds
	$(BACKEND_OPENROAD) flow/clock_report.tcl 2>&1 | grep -v "INFO ODB" | tee $(BUILD_DIR)/final/clock_report.log

# Picture of the routed layout
final-image: $(BUILD_DIR)/final/ulsync.png

$(BUILD_DIR)/final/ulsync.png: $(BUILD_DIR)/final/ulsync.gds flow/final_image.py
	klayout -zz -r flow/final_image.py -rd gds_file=$< -rd image_file=$@

# Own checks of the built design
.PHONY: check-utilization check-roles signoff

check-utilization: $(BUILD_DIR)/floorplan/ulsync.odb
	$(OPENROAD) flow/check_utilization.tcl 2>&1 | grep -v "INFO ODB" | tee $(BUILD_DIR)/floorplan/check_utilization.log

check-roles: $(BUILD_DIR)/final/ulsync.gds
	$(BACKEND_OPENROAD) flow/check_roles.tcl 2>&1 | grep -v "INFO ODB" | tee $(BUILD_DIR)/final/check_roles.log

# Build to the GDS, run the own checks and the whole sign-off
signoff:
	bash scripts/signoff.sh 2>&1 | tee $(BUILD_DIR)/signoff.log

# Own checks of wire capacitance and stage slack against the extracted final database
.PHONY: check-wire-cap check-slack
check-wire-cap: $(BUILD_DIR)/final/ulsync.gds
	$(BACKEND_OPENROAD) flow/check_wire_cap.tcl 2>&1 | grep -v "INFO ODB" | tee $(BUILD_DIR)/final/check_wire_cap.log

check-slack: $(BUILD_DIR)/final/ulsync.gds
	$(BACKEND_OPENROAD) flow/check_slack_correlation.tcl 2>&1 | grep -v "INFO ODB" | tee $(BUILD_DIR)/final/check_slack.log

# Hand-off views of the final stage
# FINAL_DIR can name the final folder of another build, whose views are then written under this one.
FINAL_DIR ?= $(BUILD_DIR)/final
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS_OPENROAD := FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_OPENROAD)

.PHONY: views check-views

views: $(VIEWS_DIR)/ulsync.gds $(VIEWS_DIR)/ulsync.v $(VIEWS_DIR)/ulsync.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ulsync_$(corner).spef $(VIEWS_DIR)/ulsync_$(corner).lib \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ulsync_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/ulsync.gds $(VIEWS_DIR)/ulsync.v: $(VIEWS_DIR)/ulsync.%: $(FINAL_DIR)/ulsync.gds
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/ulsync.$* $@

$(VIEWS_DIR)/ulsync.lef: $(FINAL_DIR)/ulsync.gds flow/views_lef.tcl $(TECH_DIR)/setup.tcl
	@mkdir -p $(@D)/logs
	$(VIEWS_OPENROAD) flow/views_lef.tcl 2>&1 | grep -v "INFO ODB" | tee $(@D)/logs/ulsync_lef.log

# Corner parasitics: the final extraction with its capacitance 12% above for the slow corner and
# 12% below for the fast one, as the sign-off run's corner parasitics are
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

$(VIEWS_DIR)/ulsync_%.spef: $(FINAL_DIR)/ulsync.gds
	@mkdir -p $(@D)
	sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $(FINAL_DIR)/ulsync.spef > $@.new
	grep -q -m1 '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new
	mv $@.new $@

# Each mode's constraints with the port budgets resolved at each corner
define standalone_sdc
$(VIEWS_DIR)/ulsync_$(1)_%.sdc: $(VIEWS_DIR)/ulsync_%.spef constraints/$(1).sdc flow/views_sdc.tcl $(TECH_DIR)/setup.tcl
	@mkdir -p $$(@D)/logs
	VIEWS_CORNER=$$* VIEWS_MODE=$(1) $$(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | grep -v "INFO ODB" | tee $$(@D)/logs/ulsync_$(1)_$$*.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call standalone_sdc,$(mode))))

# Timing models, one corner in each session
$(VIEWS_DIR)/ulsync_%.lib: $(VIEWS_DIR)/ulsync_func_%.sdc $(VIEWS_DIR)/ulsync_%.spef flow/views.tcl
	@mkdir -p $(@D)/logs
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | grep -v "INFO ODB" | tee $(@D)/logs/ulsync_$*_lib.log

# Each model against the block's own timing at its corner
check-views: views
	@for corner in $(VIEW_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/check_views.tcl 2>&1 | grep -v "INFO ODB" | tee $(VIEWS_DIR)/check_views_$$corner.log \
			|| failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed at$$failed"; exit 1; fi
