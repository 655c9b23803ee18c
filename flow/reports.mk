# cell counts, pin file and layout picture of the built levels

REPORTS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REPORTS ?= $(REPORTS_REPO)/build/reports

# These read the layouts as they stand and never start the flow, so a missing database fails
# the script rather than starting hours of work. PAIR_BUILD, TOP_BUILD and FLOW_HOME come from
# flow.mk and are expanded when a recipe runs.
.PHONY: cell-count cell-count-case pin-file pin-file-case picture

# The bad cases must be rejected before the levels are judged.
COUNT_CASE := $(REPORTS_REPO)/tests/cases/cell_count
PIN_CASE := $(REPORTS_REPO)/tests/cases/pin_file

# placed and final layouts, each in a report of its own
cell-count: cell-count-case
	@status=0; for stage in placed:3_3_place final:6_final; do \
	  report=$(REPORTS)/cell_count_$${stage%%:*}.txt; rm -f $$report; \
	  (cd $(REPORTS_REPO) && PAIR_DB=$(PAIR_BUILD)/$${stage#*:}.odb TOP_DB=$(TOP_BUILD)/$${stage#*:}.odb \
	    TOP_SIGNOFF=build/signoff/threadfin_pcs COUNT_REPORT=$$report FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init scripts/cell_count.tcl > $(REPORTS)/cell_count_$${stage%%:*}.log 2>&1) || status=1; \
	  echo "== $$report"; cat $$report 2>/dev/null || tail -5 $(REPORTS)/cell_count_$${stage%%:*}.log; \
	done; exit $$status

cell-count-case:
	mkdir -p $(REPORTS)
	cd $(REPORTS_REPO) && if PAIR_DB=$(COUNT_CASE)/pcs_lane_pair.def TOP_DB=$(COUNT_CASE)/threadfin_pcs.def \
	  PAIR_LEF=$(COUNT_CASE)/pcs_lane_pair.lef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/cell_count.tcl > $(REPORTS)/cell_count_case.log 2>&1; then \
	  echo "cell count accepted the bad case $(COUNT_CASE)"; exit 1; fi
	@grep -q '^FAIL slvt pcs_lane_pair' $(REPORTS)/cell_count_case.log || (echo "cell count failed on the bad case for no named reason"; exit 1)
	@echo "cell count rejects the bad case: $$(grep '^FAIL slvt pcs_lane_pair' $(REPORTS)/cell_count_case.log)"

pin-file: pin-file-case
	cd $(REPORTS_REPO) && PAIR_DB=$(PAIR_BUILD)/6_final.odb TOP_DB=$(TOP_BUILD)/6_final.odb \
	  PIN_FILE=$(REPORTS)/pcs_lane_pair.pins TOP_PIN_FILE=$(REPORTS)/threadfin_pcs.pins FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/pin_file.tcl > $(REPORTS)/pin_file.log 2>&1 \
	  || (grep -E '^(FAIL|Error)' $(REPORTS)/pin_file.log; tail -3 $(REPORTS)/pin_file.log; exit 1)
	@grep -E '^(PASS|FAIL)|^[0-9]+ pins on ' $(REPORTS)/pin_file.log
	@echo "pin file: $(REPORTS)/pcs_lane_pair.pins"

pin-file-case:
	mkdir -p $(REPORTS)
	cd $(REPORTS_REPO) && if PAIR_DB=$(PIN_CASE)/pcs_lane_pair.def TOP_DB=$(PIN_CASE)/threadfin_pcs.def \
	  PAIR_LEF=$(PIN_CASE)/pcs_lane_pair.lef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/pin_file.tcl > $(REPORTS)/pin_file_case.log 2>&1; then \
	  echo "pin file accepted the bad case $(PIN_CASE)"; exit 1; fi
	@grep -q '^FAIL tracks' $(REPORTS)/pin_file_case.log || (echo "pin file failed on the bad case for no named reason"; exit 1)
	@echo "pin file rejects the bad case: $$(grep '^FAIL tracks' $(REPORTS)/pin_file_case.log)"

# the routed top with the partition abstract it was built with
picture:
	mkdir -p $(REPORTS)
	cd $(REPORTS_REPO) && klayout -zz -r scripts/layout_picture.py -rd layout=$(TOP_BUILD)/6_final.def \
	  -rd lefs="$(FLOW_LEFS) $(PAIR_BUILD)/views/pcs_lane_pair.lef" -rd out=$(REPORTS)/layout.png
