# ==============================================================================
# eco.mk
# Repair of the routed database on extracted wires
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------------
# Margins in ps over the SDC's uncertainties. The stage's own extraction
# reads the same hold as sign-off on the routed database. At FF the D pin of
# u_rsp_queue.g_entry[2].entry[408] reads -3.37 ps here and -3.366 ps at
# sign-off. The margins cover the wires of the changed nets and of their
# neighbours, which the router may move.
export ECO_HOLD_MARGIN       = 4
export ECO_SETUP_MARGIN      = 5
export ECO_SETUP_PASSES      = 3
export ECO_SLEW_MARGIN       = 0
export ECO_CAP_MARGIN        = 0

# A clock net driver is tried up to two sizes larger and kept only for a gain
# in ps at its worst pin.
export ECO_CLOCK_STEPS       = 2
export ECO_CLOCK_MIN_GAIN    = 2

# Repair with the margins above leaves about 670 nets without wires on the
# routed block. The stage stops before detailed routing when more nets than
# this have lost their wires, as in the first ECO, which routed 4,612 again.
export ECO_MAX_REROUTED_NETS = 1000

export ECO_DROUTE_THREADS    = $(DROUTE_THREADS)
export ECO_END_ITERATION     = 20

# Routes run again after the router stops on pins without an access point
export ECO_ACCESS_RETRIES    = 3

# The routed database, or a copy of one named on the command line
ECO_INPUT ?= $(BUILD)/route/glaze_pfc.odb
export ECO_INPUT

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
$(BUILD)/eco/inputs.sha: $(ECO_INPUT) $(BUILD)/kit/manifest.sha FORCE
	@$(BACKEND_HASH) $@ $(filter-out FORCE,$^) flow/eco.tcl flow/eco_timing.tcl flow/extract.tcl flow/libs.tcl flow/reports.tcl \
	    $(BACKEND_SDC) \
	    -- $(call backend_settings,BACKEND_% ECO_% ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT \
	       CLOCKS_SLEW_% VIEWS_RCX_RULES PLACE_PATH_COUNT SCAN_ENABLE $(BACKEND_COMMON))

# A route of the changed nets that fails, for example in a crash of the
# router on the kept wires, is followed by a run that routes the whole block.
$(BUILD)/eco/glaze_pfc.odb: $(BUILD)/eco/inputs.sha
	@mkdir -p $(@D)
	EXTRACT_ODB=$(ECO_INPUT) EXTRACT_SPEF=$(@D)/routed.spef $(BACKEND_OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1
	ECO_ROUTE_ALL=0 $(BACKEND_OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { echo "eco: route of the changed nets failed, see $(@D)/eco.log; routing the whole block"; \
	         ECO_ROUTE_ALL=1 $(BACKEND_OPENROAD) flow/eco.tcl > $(@D)/eco_whole.log 2>&1; }
	@$(call stage_digest,$@,eco)

eco: $(BUILD)/eco/glaze_pfc.odb

.PHONY: eco

# ------------------------------------------------------------------------------
# New wires at the ECO route's violations
# ------------------------------------------------------------------------------
REROUTE_INPUT ?= $(BUILD)/eco/glaze_pfc.odb
REROUTE_DRC   ?= $(dir $(REROUTE_INPUT))drc.rpt
export REROUTE_INPUT REROUTE_DRC

$(BUILD)/reroute/inputs.sha: $(REROUTE_INPUT) $(REROUTE_DRC) FORCE
	@$(BACKEND_HASH) $@ $(filter-out FORCE,$^) flow/eco_reroute.tcl \
	    -- $(call backend_settings,BACKEND_THREADS ECO_DROUTE_THREADS ECO_END_ITERATION ECO_ACCESS_RETRIES $(BACKEND_COMMON))

$(BUILD)/reroute/glaze_pfc.odb: $(BUILD)/reroute/inputs.sha
	@mkdir -p $(@D)
	$(BACKEND_OPENROAD) flow/eco_reroute.tcl > $(@D)/reroute.log 2>&1
	@$(call stage_digest,$@,reroute)

reroute: $(BUILD)/reroute/glaze_pfc.odb

.PHONY: reroute

# ------------------------------------------------------------------------------
# Load splits at the slew violations of the rerouted wires
# ------------------------------------------------------------------------------
# A net over its slew limit on its routed wires has its far loads moved to a
# new buffer of this cell.
export SLEW_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L

SLEW_INPUT ?= $(BUILD)/reroute/glaze_pfc.odb
export SLEW_INPUT

$(BUILD)/slew/inputs.sha: $(SLEW_INPUT) $(BUILD)/kit/manifest.sha FORCE
	@$(BACKEND_HASH) $@ $(filter-out FORCE,$^) flow/eco_slew.tcl flow/eco_timing.tcl flow/extract.tcl flow/libs.tcl \
	    flow/reports.tcl $(DESIGN_SDC) \
	    -- $(call backend_settings,BACKEND_% SLEW_% ECO_DROUTE_THREADS ECO_END_ITERATION ECO_ACCESS_RETRIES \
	       ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT CLOCKS_SLEW_% VIEWS_RCX_RULES SCAN_ENABLE \
	       $(BACKEND_COMMON))

$(BUILD)/slew/glaze_pfc.odb: $(BUILD)/slew/inputs.sha
	@mkdir -p $(@D)
	EXTRACT_ODB=$(SLEW_INPUT) EXTRACT_SPEF=$(@D)/rerouted.spef $(BACKEND_OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1
	SLEW_SPEF=$(@D)/rerouted.spef $(BACKEND_OPENROAD) flow/eco_slew.tcl > $(@D)/slew.log 2>&1
	@$(call stage_digest,$@,slew)

slew: $(BUILD)/slew/glaze_pfc.odb

.PHONY: slew

# ------------------------------------------------------------------------------
# Vt swaps on the ECO stage's wires
# ------------------------------------------------------------------------------
# Setup paths within this margin in ps of their SDC limit at SS are repaired
# by swaps to a faster Vt. The stage's extraction read the same worst setup
# slack as sign-off on run signoff_5's database (-2.5 ps at
# fill_request_line[2]), so the margin covers no change of wires, only the
# rounding between the two.
export SWAP_SETUP_MARGIN = 5

SWAP_INPUT ?= $(BUILD)/slew/glaze_pfc.odb
export SWAP_INPUT

$(BUILD)/swap/inputs.sha: $(SWAP_INPUT) $(BUILD)/kit/manifest.sha FORCE
	@$(BACKEND_HASH) $@ $(filter-out FORCE,$^) flow/vt_swap.tcl flow/eco_timing.tcl flow/libs.tcl flow/reports.tcl \
	    $(DESIGN_SDC) -- $(call backend_settings,BACKEND_% SWAP_SETUP_MARGIN CLOCKS_SLEW_% VIEWS_RCX_RULES \
	       PLACE_PATH_COUNT $(BACKEND_COMMON))

$(BUILD)/swap/glaze_pfc.odb: $(BUILD)/swap/inputs.sha
	@mkdir -p $(@D)
	SWAP_STEP=choose $(BACKEND_OPENROAD) flow/vt_swap.tcl > $(@D)/choose.log 2>&1
	SWAP_STEP=apply $(BACKEND_OPENROAD) flow/vt_swap.tcl > $(@D)/apply.log 2>&1
	@$(call stage_digest,$@,swap)

swap: $(BUILD)/swap/glaze_pfc.odb

.PHONY: swap
