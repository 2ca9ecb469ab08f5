# ==============================================================================
# checks.mk
# Four-state, withdrawn macro and clock gating checks
# ==============================================================================

NETLIST            ?= $(BUILD)/synth/glaze_pfc.v
GATING_MIN_PERCENT ?= 90
XCHECK_OUT         := $(BUILD)/xcheck
XCHECK_CYCLES      ?= 1000

# An empty list reaches the script, which then fails.
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2> /dev/null)

# ------------------------------------------------------------------------------
# Control outputs known after reset
# ------------------------------------------------------------------------------
xcheck:
	scripts/xcheck.sh --out $(XCHECK_OUT) --cycles $(XCHECK_CYCLES)

# ------------------------------------------------------------------------------
# Netlist checks
# ------------------------------------------------------------------------------
check-withdrawn:
	scripts/check_withdrawn.sh $(CHECK_RTL) $(NETLIST)

check-gating:
	python3 scripts/check_clock_gating.py --netlist $(NETLIST) --min-percent $(GATING_MIN_PERCENT)

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------
SLVT_DEF         ?= $(BUILD)/place/glaze_pfc.def
SLVT_MAX_PERCENT ?= 28

check-slvt:
	python3 scripts/check_slvt.py --def $(SLVT_DEF) --max-percent $(SLVT_MAX_PERCENT)

.PHONY: xcheck check-withdrawn check-gating check-slvt
