ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_LOGS = $(FLOW_BUILD)/logs
PLATFORM_COPY = $(PROJECT_ROOT)/build/platform/asap7
KIT_PLATFORM = /opt/orfs/flow/platforms/asap7
ORFS_HOME = /opt/orfs/flow
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/ssb/base
NUM_CORES = 4
PYTHON_EXE ?= /opt/eda/bin/python3

# the platform's own list is replaced here, because it is set with '=' in its
# config.mk. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) -f $(ORFS_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# the routing stages run on more threads. results repeat only at the same
# thread count, so both counts are fixed here. even so, they do not always
# repeat exactly: from the same inputs, the tree stage's legalization
# mirrored 33,579 instances in run 033 and 33,580 in run 035, and the global
# routes of the two runs differ from there.
ROUTE_CORES = 12

OPENROAD_ENV = FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_COPY=$(PLATFORM_COPY) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_RUN = cd $(PROJECT_ROOT) && $(OPENROAD_ENV) $(OPENROAD)

# one openroad session a stage, with its own log, on NUM_CORES threads or on
# the count given as the third argument
define run_stage
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cd $(PROJECT_ROOT) && $(OPENROAD_ENV) openroad -no_init -no_splash -threads $(or $(3),$(NUM_CORES)) -exit \
		flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: platform synth floorplan place cts ci-place ir ir-cts picture floorplan-check floorplan-check-case flow-clean

# technology set-up
# the platform copy links most of the kit, so the kit is held to its manifest
# before the copy is written
KIT_MANIFEST = $(PROJECT_ROOT)/scripts/platform/kit.sha256
KIT_CHECK = python3 $(PROJECT_ROOT)/scripts/platform/kit_manifest.py check
.PHONY: kit-check kit-check-case
platform: $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef

$(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef: $(PROJECT_ROOT)/scripts/platform/make_platform.tcl $(KIT_MANIFEST)
	$(KIT_CHECK)
	tclsh $< $(KIT_PLATFORM) $(PLATFORM_COPY)

kit-check:
	$(KIT_CHECK)

# the kit check must pass on a copy of the kit and fail on the same copy with
# one Liberty file edited. the copy takes the contents of the kit's links
# (cp -L), so that the edit cannot reach the kit through one.
KIT_CASE = $(PROJECT_ROOT)/build/kit_case
KIT_CASE_EDIT = $(PROJECT_ROOT)/tests/cases/kit/seq_lvt_ff_line.txt
kit-check-case:
	rm -rf $(KIT_CASE) && mkdir -p $(KIT_CASE)
	cp -R -L $(KIT_PLATFORM) $(KIT_CASE)/asap7
	$(KIT_CHECK) --root $(KIT_CASE)/asap7
	@relative=$$(sed -n 1p $(KIT_CASE_EDIT)); edited=$(KIT_CASE)/asap7/$$relative; \
	case "$$relative" in ""|/*|*..*) echo "FAIL: '$$relative' is not a path inside the kit"; exit 1;; esac; \
	test -f $$edited || { echo "FAIL: no file $$edited in the copy"; exit 1; }; \
	sed -n 2p $(KIT_CASE_EDIT) >> $$edited; \
	echo "appended to $$edited: $$(tail -n 1 $$edited)"; \
	if $(KIT_CHECK) --root $(KIT_CASE)/asap7 > $(KIT_CASE)/check.log 2>&1; then \
	  cat $(KIT_CASE)/check.log; echo "FAIL: the kit check passed an edited copy"; exit 1; fi; \
	cat $(KIT_CASE)/check.log; \
	grep -qx "kit file changed: $$edited" $(KIT_CASE)/check.log || { echo "FAIL: the check did not name $$edited"; exit 1; }
	@echo "the kit check fails on the edited copy, as it must"

# synthesis
synth: $(FLOW_RESULTS)/1_synth.v

# synthesis reads only the file list of design.json. The list is copied to a
# file that is rewritten only when its content changes, so that a change to the
# bench runs or goals does not start the flow again.
SYNTH_FILE_LIST = $(FLOW_RESULTS)/synth_files.txt

$(SYNTH_FILE_LIST): $(PROJECT_ROOT)/design.json
	@mkdir -p $(FLOW_RESULTS)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/1_synth.v: $(PROJECT_ROOT)/flow/config.mk $(SYNTH_FILE_LIST) $(wildcard $(PROJECT_ROOT)/rtl/*.sv) \
		| $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(FLOW_RESULTS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages, one database each
STAGE_COMMON = $(PROJECT_ROOT)/flow/load.tcl $(PROJECT_ROOT)/flow/outline.tcl $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(PROJECT_ROOT)/flow/floorplan.tcl $(STAGE_COMMON) \
		$(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
	$(call run_stage,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_macros.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(PROJECT_ROOT)/flow/macros.tcl $(STAGE_COMMON)
	$(call run_stage,macros,2_2_macros)

$(FLOW_RESULTS)/2_3_pins.odb: $(FLOW_RESULTS)/2_2_macros.odb $(PROJECT_ROOT)/flow/pins.tcl $(STAGE_COMMON)
	$(call run_stage,pins,2_3_pins)

$(FLOW_RESULTS)/2_4_pdn.odb: $(FLOW_RESULTS)/2_3_pins.odb $(PROJECT_ROOT)/flow/pdn.tcl $(STAGE_COMMON)
	$(call run_stage,pdn,2_4_pdn)

$(FLOW_RESULTS)/3_1_scan.odb: $(FLOW_RESULTS)/2_4_pdn.odb $(PROJECT_ROOT)/flow/scan_swap.tcl $(STAGE_COMMON)
	$(call run_stage,scan_swap,3_1_scan)

$(FLOW_RESULTS)/3_2_global_place.odb: $(FLOW_RESULTS)/3_1_scan.odb $(PROJECT_ROOT)/flow/global_place.tcl $(STAGE_COMMON)
	$(call run_stage,global_place,3_2_global_place)

$(FLOW_RESULTS)/3_3_repair.odb: $(FLOW_RESULTS)/3_2_global_place.odb $(PROJECT_ROOT)/flow/repair.tcl $(STAGE_COMMON)
	$(call run_stage,repair,3_3_repair)

$(FLOW_RESULTS)/3_4_place.odb: $(FLOW_RESULTS)/3_3_repair.odb $(PROJECT_ROOT)/flow/detail_place.tcl $(STAGE_COMMON)
	$(call run_stage,detail_place,3_4_place)

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_4_place.odb $(PROJECT_ROOT)/flow/cts.tcl $(PROJECT_ROOT)/flow/clock_report.tcl $(STAGE_COMMON)
	$(call run_stage,cts,4_1_cts)

$(FLOW_RESULTS)/4_2_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb $(PROJECT_ROOT)/flow/cts_repair.tcl $(STAGE_COMMON)
	$(call run_stage,cts_repair,4_2_cts)

floorplan: $(FLOW_RESULTS)/2_4_pdn.odb

place: $(FLOW_RESULTS)/3_4_place.odb

cts: $(FLOW_RESULTS)/4_2_cts.odb

# static drop of the grid with the bumps as the only sources
ir: $(FLOW_RESULTS)/3_4_place.odb $(PROJECT_ROOT)/flow/ir.tcl
	$(call run_stage,ir,ir)
	grep "^power:\|^Net \|Percentage drop" $(FLOW_LOGS)/ir.log

# the same after the clock tree
ir-cts: $(FLOW_RESULTS)/4_2_cts.odb $(PROJECT_ROOT)/flow/ir.tcl
	@mkdir -p $(FLOW_LOGS)
	cd $(PROJECT_ROOT) && IR_STAGE=4_2_cts $(OPENROAD_ENV) $(OPENROAD) flow/ir.tcl > $(FLOW_LOGS)/ir_cts.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/ir_cts.log; exit 1; }
	grep "^power:\|^Net \|Percentage drop" $(FLOW_LOGS)/ir_cts.log

# layout picture of the placement, committed under runs/
picture: $(FLOW_RESULTS)/3_4_place.odb $(PROJECT_ROOT)/flow/picture.py
	cd $(PROJECT_ROOT) && klayout -zz -rd def_file=$(FLOW_RESULTS)/3_4_place.def -rd lef_dir=$(PLATFORM_COPY)/lef \
		-rd png=runs/placed.png -r flow/picture.py

# layout picture of the routed block, committed under runs/
.PHONY: picture-routed
picture-routed: $(FLOW_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/picture.py
	cd $(PROJECT_ROOT) && klayout -zz -rd def_file=$(FLOW_RESULTS)/6_final.def -rd lef_dir=$(PLATFORM_COPY)/lef \
		-rd png=runs/routed.png -rd routed=1 -r flow/picture.py

# CI: synthesis through global placement, then the flow's own gates, which
# legalize a copy of the placement for the floorplan check
$(FLOW_RESULTS)/ci_legal.odb: $(FLOW_RESULTS)/3_2_global_place.odb $(PROJECT_ROOT)/flow/ci_check.tcl $(STAGE_COMMON)
	$(call run_stage,ci_check,ci_check)

# a constraint that matches nothing shows up as an STA warning while the
# constraints are read. the libraries' own warnings come before them and
# are not the constraints' to answer for.
ci-place: $(FLOW_RESULTS)/ci_legal.odb
	@$(PROJECT_ROOT)/flow/constraint_warnings.sh $(FLOW_LOGS)/ci_check.log
	grep "^pass\|^FAIL" $(FLOW_LOGS)/ci_check.log

# floorplan and scan plan, on CI's placement or on another stage's
CHECK_STAGE ?= ci_legal
floorplan-check: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	cd $(PROJECT_ROOT) && CHECK_DATABASE=$< $(OPENROAD) scripts/checks/floorplan_check.tcl

# the same on the detailed placement, which holds the starting utilization
.PHONY: floorplan-check-placed
floorplan-check-placed: $(FLOW_RESULTS)/3_4_place.odb
	cd $(PROJECT_ROOT) && CHECK_DATABASE=$< $(OPENROAD) scripts/checks/floorplan_check.tcl

# the floorplan check must fail on a spoiled copy of CI's placement
floorplan-check-case: $(FLOW_RESULTS)/ci_legal.odb
	cd $(PROJECT_ROOT) && CASE_INPUT=$< CASE_OUTPUT=$(FLOW_RESULTS)/floorplan_bad.odb \
		$(OPENROAD) tests/cases/floorplan/bad_floorplan.tcl > $(FLOW_LOGS)/floorplan_bad.log 2>&1
	@if cd $(PROJECT_ROOT) && CHECK_DATABASE=$(FLOW_RESULTS)/floorplan_bad.odb $(OPENROAD) scripts/checks/floorplan_check.tcl \
		> $(FLOW_LOGS)/floorplan_bad_check.log 2>&1; then \
		echo "FAIL: the floorplan check passed a spoiled database"; exit 1; fi
	@for rule in macro_orientation pin_sides scan_chains slvt_share; do \
		grep "^FAIL $$rule" $(FLOW_LOGS)/floorplan_bad_check.log || { echo "FAIL: $$rule not caught"; exit 1; }; done
	@echo "the floorplan check fails on the spoiled database, as it must"

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_RESULTS) $(FLOW_LOGS)

# first global route, with the congestion picture copied beside the runs
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_2_cts.odb $(PROJECT_ROOT)/flow/global_route.tcl $(STAGE_COMMON)
	$(call run_stage,global_route,5_1_grt)
	cp $(FLOW_RESULTS)/5_1_grt_congestion.png $(PROJECT_ROOT)/runs/global_route.png

.PHONY: groute
groute: $(FLOW_RESULTS)/5_1_grt.odb

# timing repair on the global routes
$(FLOW_RESULTS)/5_2_repair.odb: $(FLOW_RESULTS)/5_1_grt.odb $(PROJECT_ROOT)/flow/groute_repair.tcl $(STAGE_COMMON)
	$(call run_stage,groute_repair,5_2_repair,$(ROUTE_CORES))

# detailed route, then timing repair on the routed database with extracted
# parasitics and a detailed route of what the repair changed, all in one
# session (flow/detail_route.tcl, eco.tcl, eco_route.tcl). if that route
# stops on a pin without access (DRT-1231) or leaves a violation or an
# unrouted net, the fallback routes every net of the repaired database
# again, and its log says so.
ECO_COMMON = $(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/eco_route.tcl $(PROJECT_ROOT)/flow/endpoints.tcl \
	$(PROJECT_ROOT)/flow/eco_compare.py $(STAGE_COMMON)
ROUTE_SESSION = cd $(PROJECT_ROOT) && $(OPENROAD_ENV) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_2_repair.odb $(PROJECT_ROOT)/flow/detail_route.tcl $(ECO_COMMON)
	@rm -f $(FLOW_LOGS)/5_4_eco_fallback.log $(FLOW_RESULTS)/5_3_route.odb $(FLOW_RESULTS)/5_4_repaired.odb
	$(ROUTE_SESSION) flow/detail_route.tcl > $(FLOW_LOGS)/5_3_route.log 2>&1 || { \
	  grep -q "DRT-1231\|ECO route failed" $(FLOW_LOGS)/5_3_route.log && test -f $(FLOW_RESULTS)/5_4_repaired.odb \
	    || { tail -n 40 $(FLOW_LOGS)/5_3_route.log; exit 1; }; \
	  grep "DRT-1231\|ECO route failed" $(FLOW_LOGS)/5_3_route.log | tail -n 3; \
	  echo "the incremental route failed, routing every net again"; \
	  $(ROUTE_SESSION) flow/eco_route.tcl > $(FLOW_LOGS)/5_4_eco_fallback.log 2>&1 \
	    || { tail -n 40 $(FLOW_LOGS)/5_4_eco_fallback.log; exit 1; }; }
	python3 $(PROJECT_ROOT)/flow/eco_compare.py $(FLOW_RESULTS)/5_4_endpoints_before.tsv \
	  $(FLOW_RESULTS)/5_4_endpoints_after.tsv $(FLOW_RESULTS)/5_4_touched_nets.txt | tee $(FLOW_LOGS)/5_4_compare.log
	grep -h "^figure" $(FLOW_LOGS)/5_3_route.log $(wildcard $(FLOW_LOGS)/5_4_eco_fallback.log)

$(FLOW_RESULTS)/5_3_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	test -f $@

# threshold swaps on the routed database, which change no wire: chosen in
# one session and applied to the routed database in another
$(FLOW_RESULTS)/5_5_vt_swaps.txt: $(FLOW_RESULTS)/5_4_eco.odb $(PROJECT_ROOT)/flow/vt_eco.tcl $(STAGE_COMMON)
	$(call run_stage,vt_eco,5_5_vt_eco,$(ROUTE_CORES))
	grep "^figure" $(FLOW_LOGS)/5_5_vt_eco.log

$(FLOW_RESULTS)/5_5_vt.odb: $(FLOW_RESULTS)/5_5_vt_swaps.txt $(PROJECT_ROOT)/flow/vt_apply.tcl $(STAGE_COMMON)
	$(call run_stage,vt_apply,5_5_vt,$(ROUTE_CORES))
	grep "^figure" $(FLOW_LOGS)/5_5_vt.log

# fill and the final database, DEF and netlists
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_5_vt.odb $(PROJECT_ROOT)/flow/final.tcl $(STAGE_COMMON)
	$(call run_stage,final,6_final,$(ROUTE_CORES))

# GDS with the platform copy's layer set, so no M8, M9, V7 or V8 can be drawn.
# the layer file finds its LEFs relative to the DEF's folder, so it is written
# beside the DEF. the memories have no layout and stay empty cells.
KLAYOUT_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach name,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64,$(PLATFORM_COPY)/lef/$(name).lef)
CELL_GDS = $(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_SL_220121a.gds

# the platform's layer file also streams placement blockages, which would put
# the notch's blockage on a layer of no mask into the GDS.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/flow.mk
	$(PYTHON_EXE) $(ORFS_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--output $(FLOW_RESULTS)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_RESULTS)
	sed -i 's#<produce-placement-blockages>true<#<produce-placement-blockages>false<#' $(FLOW_RESULTS)/klayout.lyt
	grep -q "<produce-placement-blockages>false<" $(FLOW_RESULTS)/klayout.lyt
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ssb -rd in_def=6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(ORFS_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 \
		|| { tail -n 40 $(FLOW_LOGS)/6_gds.log; exit 1; }
	@if grep "ERROR" $(FLOW_LOGS)/6_gds.log; then exit 1; fi

.PHONY: route final gds
route: $(FLOW_RESULTS)/5_3_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# hand-off views: GDS, netlist, constraints, and for each corner the SPEF and
# a Liberty timing view, each corner in a session of its own so that no view
# takes another corner's delays
HANDOFF_DIR = $(PROJECT_ROOT)/build/handoff
.PHONY: handoff
handoff: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_ENV) $(OPENROAD) flow/handoff.tcl \
	    > $(FLOW_LOGS)/handoff_$$corner.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/ssb.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/ssb.v
	cp $(PROJECT_ROOT)/scripts/platform/make_platform.tcl $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
