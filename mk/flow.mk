# ==============================================================================
# flow.mk
# Kit, synthesis, floorplan, power grid, scan and placement
# ==============================================================================

include flow/settings.mk

OPENROAD   := openroad -no_init -exit -threads $(FLOW_THREADS)
STAGE_HASH := scripts/stage_hash.sh

# Placement and wire digests of a stage's database, so that two builds can be
# compared stage by stage from their logs
DIGEST_OPENROAD := openroad -no_init -exit -threads 1
stage_digest = DIGEST_ODB=$(1) DIGEST_LABEL=$(2) $(DIGEST_OPENROAD) flow/digest.tcl > $(basename $(1)).digest.log 2>&1 \
    && cat $(basename $(1)).digest

# Several people build in one checkout, so a stage waits for a run of the same
# stage that is already writing its folder.
STAGE_LOCK  = flock $(@D)/.lock

# Settings of one stage, by prefix, as name=value words for the stamp
stage_settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),'$(name)=$($(name))')

COMMON_SETTINGS = $(call stage_settings,DESIGN_NAME PLATFORM_DIR TECH_LEF CELL_LEFS TRACKS_TCL WIRE_RC_TCL)

.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
$(BUILD)/kit/inputs.sha: FORCE
	@$(STAGE_HASH) $@ flow/make_kit.sh -- $(call stage_settings,KIT_%) $(COMMON_SETTINGS)

$(BUILD)/kit/manifest.sha: $(BUILD)/kit/inputs.sha
	$(STAGE_LOCK) flow/make_kit.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(BUILD)/synth/inputs.sha: $(BUILD)/kit/manifest.sha FORCE
	@test -n "$(SYNTH_RTL)" || { echo "flow: no RTL files from design.json" >&2; exit 1; }
	@$(STAGE_HASH) $@ $(filter-out FORCE,$^) flow/synth.tcl $(SYNTH_RTL) -- $(call stage_settings,SYNTH_%) $(COMMON_SETTINGS)

$(BUILD)/synth/glaze_pfc.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	$(STAGE_LOCK) yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@printf '%-14s netlist %.16s\n' synth "$$(sha256sum < $@)" | tee $(@D)/glaze_pfc.digest

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan replacement
# ------------------------------------------------------------------------------
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/glaze_pfc.v $(BUILD)/kit/manifest.sha FORCE
	@$(STAGE_HASH) $@ $(filter-out FORCE,$^) flow/floorplan.tcl flow/libs.tcl flow/pins.tcl flow/checks.tcl $(DESIGN_SDC) \
	    -- $(call stage_settings,FLOORPLAN_% SCAN_FLOP SCAN_TWIN) $(COMMON_SETTINGS)

$(BUILD)/floorplan/glaze_pfc.odb: $(BUILD)/floorplan/inputs.sha
	$(STAGE_LOCK) $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null
	@$(call stage_digest,$@,floorplan)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/glaze_pfc.odb FORCE
	@$(STAGE_HASH) $@ $(filter-out FORCE,$^) flow/pdn.tcl -- $(call stage_settings,PDN_%) $(COMMON_SETTINGS)

$(BUILD)/pdn/glaze_pfc.odb: $(BUILD)/pdn/inputs.sha
	$(STAGE_LOCK) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null
	@$(call stage_digest,$@,pdn)

$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/glaze_pfc.odb FORCE
	@$(STAGE_HASH) $@ $(filter-out FORCE,$^) flow/scan.tcl flow/checks.tcl -- $(call stage_settings,SCAN_%) $(COMMON_SETTINGS)

$(BUILD)/scan/glaze_pfc.odb: $(BUILD)/scan/inputs.sha
	$(STAGE_LOCK) $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl > /dev/null
	@$(call stage_digest,$@,scan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(BUILD)/place/inputs.sha: $(BUILD)/scan/glaze_pfc.odb $(BUILD)/kit/manifest.sha FORCE
	@$(STAGE_HASH) $@ $(filter-out FORCE,$^) flow/place.tcl flow/libs.tcl flow/pins.tcl flow/reports.tcl flow/checks.tcl \
	    flow/digest.tcl \
	    $(DESIGN_SDC) -- $(call stage_settings,PLACE_% FLOORPLAN_PIN% SYNTH_TIE_% SCAN_ENABLE SCAN_TEST_MODE) $(COMMON_SETTINGS)

$(BUILD)/place/glaze_pfc.odb: $(BUILD)/place/inputs.sha
	$(STAGE_LOCK) $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null
	@cat $(@D)/glaze_pfc.digest

# ------------------------------------------------------------------------------
# CI placement and pictures
# ------------------------------------------------------------------------------
# flow-ci runs on every landing, so it is never taken as up to date.
flow-ci: $(BUILD)/scan/glaze_pfc.odb
	@mkdir -p $(BUILD)/ci
	$(OPENROAD) -log $(BUILD)/ci/ci.log flow/ci.tcl > /dev/null

pictures: $(BUILD)/place/glaze_pfc.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(BUILD)/place/pictures.log flow/pictures.tcl > /dev/null
	klayout -zz -r flow/pictures.py -rd build=$(BUILD) -rd kit=$(KIT_DIR) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)"

# ------------------------------------------------------------------------------
# Digests of every stage built so far
# ------------------------------------------------------------------------------
DIGEST_FILES = synth/glaze_pfc floorplan/glaze_pfc pdn/glaze_pfc scan/glaze_pfc place/steps place/glaze_pfc \
               stitch/glaze_pfc cts/glaze_pfc route/global route/glaze_pfc eco/glaze_pfc reroute/glaze_pfc slew/glaze_pfc \
               swap/glaze_pfc final/glaze_pfc

digests:
	@for file in $(DIGEST_FILES:%=$(BUILD)/%.digest); do \
	    if [ -f $$file ]; then cat $$file; fi; \
	done

# ------------------------------------------------------------------------------
# Stage targets
# ------------------------------------------------------------------------------
kit:       $(BUILD)/kit/manifest.sha
synth:     $(BUILD)/synth/glaze_pfc.v
floorplan: $(BUILD)/floorplan/glaze_pfc.odb
pdn:       $(BUILD)/pdn/glaze_pfc.odb
scan:      $(BUILD)/scan/glaze_pfc.odb
place:     $(BUILD)/place/glaze_pfc.odb

FORCE:

.PHONY: kit synth floorplan pdn scan place flow-ci pictures digests FORCE
