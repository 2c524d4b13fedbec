# ULSYNC back-end stages, included by the Makefile

STAGE_INPUTS := flow/session.tcl flow/flow.sdc constraints/func.sdc $(TECH_DIR)/setup.tcl flow/layer_rc.tcl
BACKEND_OPENROAD := THREADS=$(BACKEND_THREADS) openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit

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
	$(call hash_inputs,flow/detail_route.tcl $(STAGE_INPUTS) $(BUILD_DIR)/grt/ulsync.odb,THREADS=$(BACKEND_THREADS))

$(BUILD_DIR)/route/ulsync.odb: $(STAMPS)/route.sha256
	@mkdir -p $(@D)
	$(call timed,route,$(BACKEND_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(@D)/route.log)

# Tap balancing, repairs and antenna repair on the extracted routes
# The stage is not yet in the chain to the final views: its first run (e4) cut the clock port's
# wire at the pin, and the final stage's extraction then failed.
eco: $(BUILD_DIR)/eco/ulsync.odb

$(STAMPS)/eco.sha256: FORCE | $(BUILD_DIR)/route/ulsync.odb
	$(call hash_inputs,flow/eco.tcl flow/extract.tcl flow/clock_taps.tcl flow/hold_repair.tcl $(STAGE_INPUTS) $(BUILD_DIR)/route/ulsync.odb \
		$(PLATFORM_DIR)/rcx_patterns.rules,THREADS=$(BACKEND_THREADS))

$(BUILD_DIR)/eco/ulsync.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(@D)
	$(call timed,eco,$(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log)

# Fill, final database, DEF, netlist, GDS and extracted timing
final: $(BUILD_DIR)/final/ulsync.gds

$(STAMPS)/final.sha256: FORCE | $(BUILD_DIR)/route/ulsync.odb
	$(call hash_inputs,flow/finish.tcl $(STAGE_INPUTS) $(BUILD_DIR)/route/ulsync.odb \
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
