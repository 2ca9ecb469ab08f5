# ==============================================================================
# views.mk
# Hand-off views of the final database
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The chip team times the block at the typical corner as well, whose cell
# views the kit stage leaves out. The first corner also writes the abstract,
# the netlists and the constraints.
export VIEWS_TIMING_CORNERS = SS TT FF
export VIEWS_MODES          = func shift
export VIEWS_DIR            = $(BUILD)/views

VIEWS_CHECKS = flow/views_check.tcl flow/views_gds.py flow/views_netlist.tcl

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
# OpenROAD reads the LEF and every Liberty model, KLayout the GDS and Yosys
# both netlists. Each stops at the first view that it cannot take.
define views_read_back
	@echo "views: reading back the views in $(VIEWS_DIR)"
	@$(BACKEND_OPENROAD) flow/views_check.tcl > $(VIEWS_DIR)/check_openroad.log 2>&1 \
	    || { grep -E 'ERROR|FLW-04' $(VIEWS_DIR)/check_openroad.log; echo "views: LEF or Liberty read-back failed"; exit 1; }
	@grep 'FLW-04' $(VIEWS_DIR)/check_openroad.log
	@klayout -zz -r flow/views_gds.py -rd gds_file=$(VIEWS_DIR)/$(DESIGN_NAME).gds -rd top=$(DESIGN_NAME) \
	    -rd die_size="$(FLOORPLAN_DIE_SIZE)" -rd macros="$(KIT_MACROS)" > $(VIEWS_DIR)/check_klayout.log 2>&1 \
	    || { cat $(VIEWS_DIR)/check_klayout.log; echo "views: GDS read-back failed"; exit 1; }
	@cat $(VIEWS_DIR)/check_klayout.log
	@yosys -c flow/views_netlist.tcl > $(VIEWS_DIR)/check_yosys.log 2>&1 \
	    || { grep -E 'ERROR|views_netlist' $(VIEWS_DIR)/check_yosys.log; echo "views: netlist read-back failed"; exit 1; }
	@grep '^views_netlist' $(VIEWS_DIR)/check_yosys.log
endef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/inputs.sha: $(BUILD)/final/glaze_pfc.odb $(BUILD)/kit/manifest.sha FORCE
	@$(BACKEND_HASH) $@ $(filter-out FORCE,$^) $(BUILD)/final/glaze_pfc.gds flow/views.tcl flow/libs.tcl \
	    $(BACKEND_SDC) $(VIEWS_CHECKS) -- $(call backend_settings,BACKEND_THREADS BACKEND_VTS VIEWS_% \
	    KIT_CORNERS KIT_CELL_GROUPS FINAL_PHYSICAL FLOORPLAN_DIE_SIZE $(BACKEND_COMMON))

# The manifest is written only once every view has been read back.
$(VIEWS_DIR)/manifest.sha: $(VIEWS_DIR)/inputs.sha
	@rm -f $@ $(@D)/*.{gds,lef,lib,spef,v,sdc}
	@for corner in $(VIEWS_TIMING_CORNERS); do \
	    echo "views: $$corner"; \
	    VIEWS_CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { echo "views: $$corner failed, see $(@D)/views_$$corner.log"; exit 1; }; \
	done
	@for mode in $(VIEWS_MODES); do \
	    echo "views: $$mode"; \
	    VIEWS_MODE=$$mode $(BACKEND_OPENROAD) flow/views.tcl > $(@D)/views_$$mode.log 2>&1 \
	        || { echo "views: $$mode failed, see $(@D)/views_$$mode.log"; exit 1; }; \
	done
	cp $(BUILD)/final/$(DESIGN_NAME).gds $(@D)/
	$(views_read_back)
	@cd $(@D) && sha256sum *.gds *.lef *.lib *.spef *.v *.sdc > manifest.tmp && mv manifest.tmp manifest.sha
	@echo "views: $$(wc -l < $@) views in $(@D)"

views: $(VIEWS_DIR)/manifest.sha

# The views as they stand, without rebuilding them
check-views:
	$(views_read_back)

.PHONY: views check-views
