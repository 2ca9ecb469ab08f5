# ==============================================================================
# sim.mk
# Testbench build, bench runs and directed cases
# ==============================================================================

SIM_DIR       := $(BUILD)/tb
SIM_OBJ       := $(SIM_DIR)/obj
SIM_BIN       := $(SIM_OBJ)/Vglaze_pfc_tb
SIM_JOBS      := 3
SIM_PERIOD_NS := 1
CASES_DIR     := tests/cases
RUN           ?=

BENCH_SOURCES := tb/glaze_pfc_tb.sv $(wildcard tb/glaze_tb_*.svh)
MODEL_SOURCES := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
DESIGN_LIST   := $(SIM_DIR)/design.f

.PHONY: sim cases

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------

$(DESIGN_LIST): design.json
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(SIM_BIN): $(DESIGN_LIST) $(BENCH_SOURCES) $(MODEL_SOURCES) $(shell cat $(DESIGN_LIST) 2>/dev/null)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module glaze_pfc_tb -Itb \
	  -j $(SIM_JOBS) -Mdir $(SIM_OBJ) \
	  -f $(DESIGN_LIST) $(MODEL_SOURCES) tb/glaze_pfc_tb.sv

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# Runs are the plusargs entries of design.json, or the one named by RUN.
sim: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@if [ -n "$(RUN)" ]; then \
	  grep -E -- '(^| )\+test=$(RUN)( |$$)' $(SIM_DIR)/runs.txt > $(SIM_DIR)/selected.txt \
	    || echo "+test=$(RUN) +seed=1" > $(SIM_DIR)/selected.txt; \
	else \
	  cp $(SIM_DIR)/runs.txt $(SIM_DIR)/selected.txt; \
	fi
	@failed=0; total=0; start=$$EPOCHREALTIME; \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo "$$plusargs" | sed 's/+//g; s/ \+/,/g'); \
	  log=$(SIM_DIR)/logs/$$name.log; \
	  begin=$$EPOCHREALTIME; \
	  timeout 120 $(SIM_BIN) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$EPOCHREALTIME - $$begin }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  total=$$((total + 1)); \
	  printf '%-34s %-4s %6s s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep -m 1 -E '^ERROR|%Error' $$log)"; \
	done < $(SIM_DIR)/selected.txt; \
	echo "$$total runs, $$failed failed, $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s wall time"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Directed cases
# ------------------------------------------------------------------------------

cases:
	@rm -rf $(SIM_DIR)/cases
	python3 model/gen_cases.py --out $(SIM_DIR)/cases
	@if diff -r $(SIM_DIR)/cases $(CASES_DIR) > $(SIM_DIR)/cases.diff 2>&1; then \
	  echo "cases: $(CASES_DIR) matches the model"; \
	else \
	  head -n 40 $(SIM_DIR)/cases.diff; \
	  mkdir -p $(CASES_DIR); \
	  cp $(SIM_DIR)/cases/* $(CASES_DIR)/; \
	  echo "cases: $(CASES_DIR) differed from the model and has been regenerated"; \
	  exit 1; \
	fi
