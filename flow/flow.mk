# physical flow

SHELL := /bin/bash

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD_ROOT ?= $(FLOW_REPO)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_DIR ?= $(FLOW_REPO)/rtl

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform overwrites DONT_USE_CELLS
# from a configuration file, so the list goes on ORFS's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# A stage follows the content of its committed inputs, not their dates. Each input has a stamp
# that is rewritten only when its hash changes, and make reads the stamp's date after the recipe.
STAMPS := $(FLOW_BUILD_ROOT)/stamps
hashed = $(patsubst $(FLOW_REPO)/%,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_REPO)/$* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

PAIR_BUILD := $(FLOW_BUILD_ROOT)/pcs_lane_pair
TOP_BUILD := $(FLOW_BUILD_ROOT)/threadfin_pcs
FLOW_RTL = $(wildcard $(RTL_DIR)/*.sv)

# $(call orfs_synth,level,build). The netlist is replaced only when it changes, so that an edit
# that synthesis drops, such as an assertion, leaves the later stages as they are.
define orfs_synth
	mkdir -p $(2)
	MAKEFLAGS= /usr/bin/time -f "$(1) synth: %e s" -a -o $(2)/times.txt \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_REPO)/flow/$(1)/config.mk \
	  WORK_HOME=$(2)/orfs FLOW_REPO=$(FLOW_REPO) RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) \
	  PAIR_BUILD=$(PAIR_BUILD) DONT_USE_CELLS='$(FLOW_DONT_USE)' synth > $(2)/1_synth.log 2>&1 \
	  || (tail -30 $(2)/1_synth.log; exit 1)
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/1_synth_stat.txt
	cmp -s $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_synth.v \
	  || cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_synth.v
	touch $(2)/1_synth.done
endef

# $(call stage,level,build,script,log[,more environment])
define stage
	cd $(FLOW_REPO) && FLOW_REPO=$(FLOW_REPO) FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) $(5) \
	  FLOW_DONT_USE='$(FLOW_DONT_USE)' PAIR_BUILD=$(PAIR_BUILD) \
	  /usr/bin/time -f "$(1) $(4): %e s" -a -o $(2)/times.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/tcl/$(3) > $(2)/$(4).log 2>&1 \
	  || (tail -30 $(2)/$(4).log; exit 1)
endef

# $(call stream,level,build[,more LEF,more GDS]): the final DEF to GDS. KLayout finds the LEFs
# relative to the DEF's folder, so the technology file is written there.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --reference-dir $(2) --lef-files $(FLOW_LEFS) $(3)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' /usr/bin/time -f "$(1) 6_gds: %e s" -a -o $(2)/times.txt \
	  klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(FLOW_GDS) $(4)" -rd seal_file= \
	  -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2)/6_gds.log 2>&1 || (tail -30 $(2)/6_gds.log; exit 1)
endef

PAIR_COMMON = $(FLOW_REPO)/flow/pcs_lane_pair/settings.tcl $(FLOW_REPO)/flow/tcl/libs.tcl
TOP_COMMON = $(FLOW_REPO)/flow/threadfin_pcs/settings.tcl $(FLOW_REPO)/flow/tcl/libs.tcl
PAIR_SDC = $(FLOW_REPO)/flow/pcs_lane_pair/pcs_lane_pair.sdc $(FLOW_REPO)/flow/pcs_lane_pair/pcs_lane_pair.budget.toml \
  $(FLOW_REPO)/flow/tcl/port_budgets.tcl
AFTER_CTS = $(FLOW_REPO)/flow/tcl/timing_report.tcl $(FLOW_REPO)/flow/tcl/parasitics.tcl
TOP_SDC = $(FLOW_REPO)/flow/threadfin_pcs/threadfin_pcs.sdc $(FLOW_REPO)/flow/threadfin_pcs/threadfin_pcs.budget.toml \
  $(FLOW_REPO)/flow/tcl/port_budgets.tcl $(FLOW_REPO)/signoff/threadfin_pcs.limits.toml

.PHONY: pair-synth pair-floorplan pair-taps pair-pdn pair-scan pair-global-place pair-stitch pair-place pair-views
.PHONY: pair-cts pair-repair pair-grt pair-route pair-eco pair-final pair-gds
pair-synth: $(PAIR_BUILD)/1_synth.v
pair-floorplan: $(PAIR_BUILD)/2_1_floorplan.odb
pair-taps: $(PAIR_BUILD)/2_2_taps.odb
pair-pdn: $(PAIR_BUILD)/2_3_pdn.odb
pair-scan: $(PAIR_BUILD)/2_4_scan.odb
pair-global-place: $(PAIR_BUILD)/3_1_global_place.odb
pair-stitch: $(PAIR_BUILD)/3_2_scan_stitch.odb
pair-place: $(PAIR_BUILD)/3_3_place.odb
pair-cts: $(PAIR_BUILD)/4_1_cts.odb
pair-repair: $(PAIR_BUILD)/4_2_repair.odb
pair-grt: $(PAIR_BUILD)/5_1_grt.odb
pair-route: $(PAIR_BUILD)/5_2_route.odb
pair-eco: $(PAIR_BUILD)/5_3_eco.odb
pair-final: $(PAIR_BUILD)/6_final.odb
pair-gds: $(PAIR_BUILD)/6_final.gds
pair-views: $(PAIR_BUILD)/views/pcs_lane_pair.lef

$(PAIR_BUILD)/1_synth.v: $(PAIR_BUILD)/1_synth.done ;

$(PAIR_BUILD)/1_synth.done: $(call hashed,$(FLOW_RTL)) $(call hashed,$(FLOW_REPO)/flow/pcs_lane_pair/config.mk) $(call hashed,$(PAIR_SDC))
	$(call orfs_synth,pcs_lane_pair,$(PAIR_BUILD))

$(PAIR_BUILD)/2_1_floorplan.odb: $(PAIR_BUILD)/1_synth.v $(call hashed,$(FLOW_REPO)/flow/tcl/pair_floorplan.tcl) $(call hashed,$(PAIR_COMMON)) $(call hashed,$(PAIR_SDC))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_floorplan.tcl,2_1_floorplan)

$(PAIR_BUILD)/2_2_taps.odb: $(PAIR_BUILD)/2_1_floorplan.odb $(call hashed,$(FLOW_REPO)/flow/tcl/taps.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),taps.tcl,2_2_taps)

$(PAIR_BUILD)/2_3_pdn.odb: $(PAIR_BUILD)/2_2_taps.odb $(call hashed,$(FLOW_REPO)/flow/tcl/pair_pdn.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_pdn.tcl,2_3_pdn)

$(PAIR_BUILD)/2_4_scan.odb: $(PAIR_BUILD)/2_3_pdn.odb $(call hashed,$(FLOW_REPO)/flow/tcl/scan_swap.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),scan_swap.tcl,2_4_scan)

$(PAIR_BUILD)/3_1_global_place.odb: $(PAIR_BUILD)/2_4_scan.odb $(call hashed,$(FLOW_REPO)/flow/tcl/global_place.tcl) $(call hashed,$(FLOW_REPO)/flow/tcl/parasitics.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),global_place.tcl,3_1_global_place)

$(PAIR_BUILD)/3_2_scan_stitch.odb: $(PAIR_BUILD)/3_1_global_place.odb $(call hashed,$(FLOW_REPO)/flow/tcl/scan_stitch.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),scan_stitch.tcl,3_2_scan_stitch)

$(PAIR_BUILD)/3_3_place.odb: $(PAIR_BUILD)/3_2_scan_stitch.odb $(call hashed,$(FLOW_REPO)/flow/tcl/place.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),place.tcl,3_3_place)

$(PAIR_BUILD)/4_1_cts.odb: $(PAIR_BUILD)/3_3_place.odb $(call hashed,$(FLOW_REPO)/flow/tcl/pair_cts.tcl) $(call hashed,$(FLOW_REPO)/flow/tcl/parasitics.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_cts.tcl,4_1_cts)

$(PAIR_BUILD)/4_2_repair.odb: $(PAIR_BUILD)/4_1_cts.odb $(call hashed,$(FLOW_REPO)/flow/tcl/cts_repair.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),cts_repair.tcl,4_2_repair)

$(PAIR_BUILD)/5_1_grt.odb: $(PAIR_BUILD)/4_2_repair.odb $(call hashed,$(FLOW_REPO)/flow/tcl/global_route.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),global_route.tcl,5_1_grt)

$(PAIR_BUILD)/5_2_route.odb: $(PAIR_BUILD)/5_1_grt.odb $(call hashed,$(FLOW_REPO)/flow/tcl/detail_route.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),detail_route.tcl,5_2_route)

$(PAIR_BUILD)/5_3_eco.odb: $(PAIR_BUILD)/5_2_route.odb $(call hashed,$(FLOW_REPO)/flow/tcl/eco.tcl)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),eco.tcl,5_3_eco)

$(PAIR_BUILD)/6_final.odb: $(PAIR_BUILD)/5_3_eco.odb $(call hashed,$(FLOW_REPO)/flow/tcl/final.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),final.tcl,6_final)

$(PAIR_BUILD)/6_final.gds: $(PAIR_BUILD)/6_final.odb
	$(call stream,pcs_lane_pair,$(PAIR_BUILD))

# Each corner's Liberty is written in a session of its own, as sign-off's closing notes ask of
# block views. CI takes them from the placed partition, because routing does not fit its time.
PAIR_VIEWS_FROM ?= routed
ifeq ($(PAIR_VIEWS_FROM),placed)
$(PAIR_BUILD)/views/pcs_lane_pair.lef: $(PAIR_BUILD)/3_3_place.odb $(call hashed,$(FLOW_REPO)/flow/tcl/pair_views_placed.tcl $(FLOW_REPO)/flow/tcl/edge_registers.tcl) $(call hashed,$(PAIR_SDC))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views_placed.tcl,4_views_FF,FLOW_CORNER=FF)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views_placed.tcl,4_views_TT,FLOW_CORNER=TT)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views_placed.tcl,4_views_SS,FLOW_CORNER=SS)
else
$(PAIR_BUILD)/views/pcs_lane_pair.lef: $(PAIR_BUILD)/6_final.odb $(call hashed,$(FLOW_REPO)/flow/tcl/pair_views.tcl $(FLOW_REPO)/flow/tcl/edge_registers.tcl) $(call hashed,$(PAIR_SDC))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views.tcl,4_views_FF,FLOW_CORNER=FF)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views.tcl,4_views_TT,FLOW_CORNER=TT)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),pair_views.tcl,4_views_SS,FLOW_CORNER=SS)
endif

# The bad case must be rejected before the placed partition is judged.
FLOORPLAN_CASE := $(FLOW_REPO)/tests/cases/floorplan/bad_partition.def

.PHONY: check-floorplan check-floorplan-case
check-floorplan: check-floorplan-case $(PAIR_BUILD)/3_3_place.odb
	cd $(FLOW_REPO) && CHECK_LEVEL=pcs_lane_pair CHECK_DB=$(PAIR_BUILD)/3_3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error|\[ERROR)|passed, ' ; exit $${PIPESTATUS[0]}

check-floorplan-case:
	mkdir -p $(FLOW_BUILD_ROOT)
	cd $(FLOW_REPO) && if CHECK_LEVEL=pcs_lane_pair CHECK_DB=$(FLOORPLAN_CASE) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD_ROOT)/floorplan_case.log 2>&1; then \
	  echo "floorplan check accepted the bad case $(FLOORPLAN_CASE)"; exit 1; fi
	@grep -q '^FAIL pins' $(FLOW_BUILD_ROOT)/floorplan_case.log || (echo "floorplan check failed on the bad case for no named reason"; exit 1)
	@echo "floorplan check rejects the bad case: $$(grep -c '^FAIL' $(FLOW_BUILD_ROOT)/floorplan_case.log) targets missed"

.PHONY: top-synth top-floorplan top-taps top-pdn top-scan top-global-place top-stitch top-place top-check
.PHONY: top-cts top-repair top-grt top-route top-eco top-final top-gds
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-taps: $(TOP_BUILD)/2_2_taps.odb
top-pdn: $(TOP_BUILD)/2_3_pdn.odb
top-scan: $(TOP_BUILD)/2_4_scan.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-stitch: $(TOP_BUILD)/3_2_scan_stitch.odb
top-place: $(TOP_BUILD)/3_3_place.odb
top-cts: $(TOP_BUILD)/4_1_cts.odb
top-repair: $(TOP_BUILD)/4_2_repair.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

PAIR_VIEWS = $(PAIR_BUILD)/views/pcs_lane_pair.lef

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.done ;

$(TOP_BUILD)/1_synth.done: $(call hashed,$(FLOW_RTL)) $(call hashed,$(FLOW_REPO)/flow/threadfin_pcs/config.mk) $(call hashed,$(TOP_SDC)) $(PAIR_VIEWS)
	$(call orfs_synth,threadfin_pcs,$(TOP_BUILD))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(call hashed,$(FLOW_REPO)/flow/tcl/top_floorplan.tcl) $(call hashed,$(TOP_COMMON)) $(call hashed,$(TOP_SDC))
	$(call stage,threadfin_pcs,$(TOP_BUILD),top_floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/2_2_taps.odb: $(TOP_BUILD)/2_1_floorplan.odb $(call hashed,$(FLOW_REPO)/flow/tcl/taps.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),taps.tcl,2_2_taps)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_taps.odb $(call hashed,$(FLOW_REPO)/flow/tcl/top_pdn.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),top_pdn.tcl,2_3_pdn)

$(TOP_BUILD)/2_4_scan.odb: $(TOP_BUILD)/2_3_pdn.odb $(call hashed,$(FLOW_REPO)/flow/tcl/scan_swap.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),scan_swap.tcl,2_4_scan)

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_4_scan.odb $(call hashed,$(FLOW_REPO)/flow/tcl/global_place.tcl) $(call hashed,$(FLOW_REPO)/flow/tcl/parasitics.tcl) \
  $(call hashed,$(FLOW_REPO)/flow/tcl/top_latency.tcl) $(PAIR_VIEWS)
	$(call stage,threadfin_pcs,$(TOP_BUILD),global_place.tcl,3_1_global_place)

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/3_1_global_place.odb $(call hashed,$(FLOW_REPO)/flow/tcl/scan_stitch.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),scan_stitch.tcl,3_2_scan_stitch)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(call hashed,$(FLOW_REPO)/flow/tcl/place.tcl) $(call hashed,$(FLOW_REPO)/flow/tcl/top_latency.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),place.tcl,3_3_place)

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_place.odb $(call hashed,$(FLOW_REPO)/flow/tcl/top_cts.tcl $(FLOW_REPO)/flow/tcl/clock_offset.tcl) $(call hashed,$(FLOW_REPO)/flow/tcl/parasitics.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),top_cts.tcl,4_1_cts)

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(call hashed,$(FLOW_REPO)/flow/tcl/cts_repair.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,threadfin_pcs,$(TOP_BUILD),cts_repair.tcl,4_2_repair)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_repair.odb $(call hashed,$(FLOW_REPO)/flow/tcl/global_route.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,threadfin_pcs,$(TOP_BUILD),global_route.tcl,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call hashed,$(FLOW_REPO)/flow/tcl/detail_route.tcl)
	$(call stage,threadfin_pcs,$(TOP_BUILD),detail_route.tcl,5_2_route)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(call hashed,$(FLOW_REPO)/flow/tcl/eco.tcl $(FLOW_REPO)/flow/tcl/clock_offset.tcl $(FLOW_REPO)/flow/tcl/liberty_tables.tcl) $(PAIR_VIEWS)
	$(call stage,threadfin_pcs,$(TOP_BUILD),eco.tcl,5_3_eco)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb $(call hashed,$(FLOW_REPO)/flow/tcl/final.tcl) $(call hashed,$(AFTER_CTS))
	$(call stage,threadfin_pcs,$(TOP_BUILD),final.tcl,6_final)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(PAIR_BUILD)/6_final.gds
	$(call stream,threadfin_pcs,$(TOP_BUILD),$(PAIR_VIEWS),$(PAIR_BUILD)/6_final.gds)

top-check: $(TOP_BUILD)/3_3_place.odb
	cd $(FLOW_REPO) && CHECK_LEVEL=threadfin_pcs CHECK_DB=$< FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error|\[ERROR)|passed, ' ; exit $${PIPESTATUS[0]}

# Hand-off views of both levels, their pin files and the flat timing summaries (make flat first),
# gathered in build/views. The Liberty views of each level are written one corner a session. The
# partition's abstract is the one that the top was built with, which leaves the crossing band
# open on M6.
VIEWS := $(FLOW_REPO)/build/views

.PHONY: views top-handoff pair-handoff
views: pair-handoff top-handoff $(PAIR_VIEWS) pin-file
	mkdir -p $(VIEWS)/pcs_lane_pair $(VIEWS)/threadfin_pcs
	cp $(PAIR_BUILD)/6_final.gds $(PAIR_BUILD)/6_final.v $(PAIR_BUILD)/6_final.spef $(PAIR_BUILD)/handoff/* \
	  $(FLOW_REPO)/flow/pcs_lane_pair/pcs_lane_pair.budget.toml $(REPORTS)/pcs_lane_pair.pins $(VIEWS)/pcs_lane_pair/
	cp $(REPORTS)/threadfin_pcs.pins $(VIEWS)/threadfin_pcs/
	mkdir -p $(VIEWS)/flat
	cp $(FLOW_REPO)/build/flat/flat_*.txt $(FLOW_REPO)/build/flat/skew_*.txt $(VIEWS)/flat/
	cp $(PAIR_VIEWS) $(VIEWS)/pcs_lane_pair/
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/handoff/* $(VIEWS)/threadfin_pcs/
	cd $(VIEWS) && for level in pcs_lane_pair threadfin_pcs; do \
	  for suffix in .gds .v .spef; do mv $$level/6_final$$suffix $$level/$$level$$suffix; done; done
	@ls -l $(VIEWS)/*

pair-handoff: $(PAIR_BUILD)/handoff/pcs_lane_pair.lef
top-handoff: $(TOP_BUILD)/handoff/threadfin_pcs.lef

$(PAIR_BUILD)/handoff/pcs_lane_pair.lef: $(PAIR_BUILD)/6_final.gds $(call hashed,$(FLOW_REPO)/flow/tcl/handoff.tcl) $(call hashed,$(PAIR_SDC))
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),handoff.tcl,7_handoff_FF,FLOW_CORNER=FF)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),handoff.tcl,7_handoff_TT,FLOW_CORNER=TT)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),handoff.tcl,7_handoff_SS,FLOW_CORNER=SS)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),handoff.tcl,7_handoff_func,FLOW_CORNER=SS FLOW_SDC_MODE=func)
	$(call stage,pcs_lane_pair,$(PAIR_BUILD),handoff.tcl,7_handoff_shift,FLOW_CORNER=SS FLOW_SDC_MODE=shift)

$(TOP_BUILD)/handoff/threadfin_pcs.lef: $(TOP_BUILD)/6_final.gds $(call hashed,$(FLOW_REPO)/flow/tcl/handoff.tcl) $(call hashed,$(TOP_SDC))
	$(call stage,threadfin_pcs,$(TOP_BUILD),handoff.tcl,7_handoff_FF,FLOW_CORNER=FF)
	$(call stage,threadfin_pcs,$(TOP_BUILD),handoff.tcl,7_handoff_TT,FLOW_CORNER=TT)
	$(call stage,threadfin_pcs,$(TOP_BUILD),handoff.tcl,7_handoff_SS,FLOW_CORNER=SS)
	$(call stage,threadfin_pcs,$(TOP_BUILD),handoff.tcl,7_handoff_func,FLOW_CORNER=SS FLOW_SDC_MODE=func)
	$(call stage,threadfin_pcs,$(TOP_BUILD),handoff.tcl,7_handoff_shift,FLOW_CORNER=SS FLOW_SDC_MODE=shift)

# The bump model's feed points, which the top's sign-off reads as its power sources. The copy in
# signoff/ is committed, so that sign-off runs before the top is built, and make signoff fails
# when it no longer matches the grid.
POWER_SOURCES := $(FLOW_REPO)/signoff/threadfin_pcs.power.toml

.PHONY: power-sources check-power-sources
power-sources: $(TOP_BUILD)/2_3_pdn.odb
	(echo "# Generated by flow/tcl/top_pdn.tcl through make power-sources: the bump model's feed points"; \
	  echo "[power]"; grep -v '^#' $(TOP_BUILD)/power_sources.toml) > $(POWER_SOURCES)

check-power-sources: $(TOP_BUILD)/2_3_pdn.odb
	(echo "# Generated by flow/tcl/top_pdn.tcl through make power-sources: the bump model's feed points"; \
	  echo "[power]"; grep -v '^#' $(TOP_BUILD)/power_sources.toml) | cmp -s - $(POWER_SOURCES) \
	  || (echo "$(POWER_SOURCES) differs from the grid's feed points: run make power-sources"; exit 1)

