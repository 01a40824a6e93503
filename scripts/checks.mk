CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: xcheck xcheck-selftest xcheck-netlist xcheck-netlist-case scan-check scan-selftest gds-check gds-check-case clock-check clock-check-case ir-split ir-split-case scan-en-check scan-en-check-case

# four-state simulation of the rtl
XCHECK_DIR ?= $(CHECKS_ROOT)/build/xcheck
XCHECK_FRONTEND ?= slang
# usb_clk cycles from reset release to the first checked cycle
XCHECK_READY ?= 0
XCHECK_RUN = $(CHECKS_ROOT)/scripts/xcheck/run.sh
XCHECK_OPTIONS = $(if $(filter direct,$(XCHECK_FRONTEND)),--direct) +ready=$(XCHECK_READY)

# bad inputs and the failure each must give, spaces written as dots
XCHECK_CASES = register_gated.sv:drv[0-3]_in_tready.is.x \
  float_usb_out_tready.args:usb_out.control.unknown

xcheck:
	$(XCHECK_RUN) $(XCHECK_DIR)/design $(XCHECK_OPTIONS)

# A case only shows something while the design itself passes, so the clean
# run is part of the self-test.
xcheck-selftest:
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	if $(XCHECK_RUN) $(XCHECK_DIR)/design $(XCHECK_OPTIONS) > $(XCHECK_DIR)/selftest_design.log; then \
	  echo "design: passes"; \
	else \
	  echo "design: fails ($$(tail -n 1 $(XCHECK_DIR)/selftest_design.log)), so the cases below prove nothing"; status=1; \
	fi; \
	for entry in $(XCHECK_CASES); do \
	  case_file=$(CHECKS_ROOT)/tests/cases/xcheck/$${entry%%:*}; expected=$${entry#*:}; name=$$(basename $$case_file); \
	  case $$case_file in \
	    *.sv) options="--replace $$case_file" ;; \
	    *.args) options="$$(cat $$case_file)" ;; \
	  esac; \
	  if $(XCHECK_RUN) $(XCHECK_DIR)/case_$${name%.*} $(XCHECK_OPTIONS) $$options > $(XCHECK_DIR)/case_$${name%.*}.log; then \
	    echo "$$name: the check passed a bad input"; status=1; \
	  elif grep -q "XCHECK FAIL.*$$expected" $(XCHECK_DIR)/case_$${name%.*}.log; then \
	    echo "$$name: fails as expected ($$(grep -o 'XCHECK FAIL.*' $(XCHECK_DIR)/case_$${name%.*}.log | head -n 1))"; \
	  else \
	    echo "$$name: fails, but not on $$expected ($$(tail -n 1 $(XCHECK_DIR)/case_$${name%.*}.log))"; status=1; \
	  fi; \
	done; \
	exit $$status

# four-state simulation of a gate netlist with the kit's cell models, which
# run.sh copies under build/ for each threshold voltage
XCHECK_NETLIST ?= $(CHECKS_ROOT)/build/flow/results/6_final.v
XCHECK_CELLS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
XCHECK_NETLIST_OPTIONS = --netlist $(XCHECK_NETLIST) --cells $(XCHECK_CELLS) +ready=$(XCHECK_READY)
XCHECK_NETLIST_CASES = float_scan_en.args:drv0_in_tready.is.x

xcheck-netlist:
	$(XCHECK_RUN) $(XCHECK_DIR)/netlist $(XCHECK_NETLIST_OPTIONS)

xcheck-netlist-case:
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	if $(XCHECK_RUN) $(XCHECK_DIR)/netlist $(XCHECK_NETLIST_OPTIONS) > $(XCHECK_DIR)/netlist.log; then \
	  echo "$$(basename $(XCHECK_NETLIST)): passes"; \
	else \
	  echo "$$(basename $(XCHECK_NETLIST)): fails ($$(tail -n 1 $(XCHECK_DIR)/netlist.log)), so the cases below prove nothing"; status=1; \
	fi; \
	for entry in $(XCHECK_NETLIST_CASES); do \
	  case_file=$(CHECKS_ROOT)/tests/cases/xcheck/$${entry%%:*}; expected=$${entry#*:}; name=$$(basename $$case_file .args); \
	  if $(XCHECK_RUN) $(XCHECK_DIR)/netlist_$$name $(XCHECK_NETLIST_OPTIONS) $$(cat $$case_file) > $(XCHECK_DIR)/netlist_$$name.log; then \
	    echo "$$name: the check passed a bad input"; status=1; \
	  elif grep -q "XCHECK FAIL.*$$expected" $(XCHECK_DIR)/netlist_$$name.log; then \
	    echo "$$name: fails as expected ($$(grep -o 'XCHECK FAIL.*' $(XCHECK_DIR)/netlist_$$name.log | head -n 1))"; \
	  else \
	    echo "$$name: fails, but not on $$expected ($$(tail -n 1 $(XCHECK_DIR)/netlist_$$name.log))"; status=1; \
	  fi; \
	done; \
	exit $$status

# scan shift simulation of a gate-level netlist, or of one written from a
# database (make scan-check SCAN_DATABASE=build/flow/3_4_place.odb)
SCAN_DIR ?= $(CHECKS_ROOT)/build/scan
ifdef SCAN_DATABASE
SCAN_NETLIST = $(SCAN_DIR)/database.v
else
SCAN_NETLIST ?= $(CHECKS_ROOT)/build/flow/results/6_final.v
endif
SCAN_TOP ?= ssb
SCAN_RUN = python3 $(CHECKS_ROOT)/scripts/scan/scan_check.py
SCAN_MACROS = $(wildcard $(CHECKS_ROOT)/model/macros/*.sv)
SCAN_TOY = $(CHECKS_ROOT)/tests/cases/scan/scan_toy.v
SCAN_CASES = broken_link.sed:chain.3.breaks.after.c3_f1 \
  scan_enable_low.sed:chain.6:.the.pattern.never.came.out

scan-check:
ifdef SCAN_DATABASE
	@mkdir -p $(SCAN_DIR)
	SCAN_DATABASE=$(abspath $(SCAN_DATABASE)) SCAN_NETLIST=$(SCAN_NETLIST) openroad -no_init -no_splash -threads 4 -exit \
	  $(CHECKS_ROOT)/scripts/scan/write_netlist.tcl > $(SCAN_DIR)/database.log 2>&1 || { tail -n 20 $(SCAN_DIR)/database.log; exit 1; }
endif
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --top $(SCAN_TOP) --out $(SCAN_DIR)/design --macros $(SCAN_MACROS)

# a small netlist of eight chains must pass, and each broken copy must fail
scan-selftest:
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	if $(SCAN_RUN) --netlist $(SCAN_TOY) --top scan_toy --out $(SCAN_DIR)/toy > $(SCAN_DIR)/toy.log 2>&1; then \
	  echo "scan_toy.v: passes ($$(tail -n 1 $(SCAN_DIR)/toy.log))"; \
	else \
	  echo "scan_toy.v: fails ($$(grep -m 1 'SCAN FAIL' $(SCAN_DIR)/toy.log))"; status=1; \
	fi; \
	for entry in $(SCAN_CASES); do \
	  case_file=$(CHECKS_ROOT)/tests/cases/scan/$${entry%%:*}; expected=$${entry#*:}; name=$$(basename $$case_file .sed); \
	  sed -f $$case_file $(SCAN_TOY) > $(SCAN_DIR)/toy_$$name.v; \
	  if cmp -s $(SCAN_TOY) $(SCAN_DIR)/toy_$$name.v; then \
	    echo "$$name: the edit changed nothing"; status=1; continue; \
	  fi; \
	  if $(SCAN_RUN) --netlist $(SCAN_DIR)/toy_$$name.v --top scan_toy --out $(SCAN_DIR)/toy_$$name > $(SCAN_DIR)/toy_$$name.log 2>&1; then \
	    echo "$$name: the check passed a broken chain"; status=1; \
	  elif grep -q "SCAN FAIL: $$expected" $(SCAN_DIR)/toy_$$name.log; then \
	    echo "$$name: fails as expected ($$(grep -m 1 "SCAN FAIL: $$expected" $(SCAN_DIR)/toy_$$name.log))"; \
	  else \
	    echo "$$name: fails, but not on $$expected ($$(grep -m 1 'SCAN FAIL' $(SCAN_DIR)/toy_$$name.log))"; status=1; \
	  fi; \
	done; \
	exit $$status

OWN_CHECKS_DIR ?= $(CHECKS_ROOT)/build/ownchecks
PYTHON_EXE ?= /opt/eda/bin/python3

# layers of the streamed layout
GDS_FILE ?= $(CHECKS_ROOT)/build/flow/results/6_final.gds
GDS_CHECK = $(PYTHON_EXE) $(CHECKS_ROOT)/scripts/checks/gds_layers.py
GDS_CASE_INPUT = $(CHECKS_ROOT)/build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds

gds-check: $(GDS_FILE)
	$(GDS_CHECK) $(GDS_FILE)

# the kit's cell library must pass, and a copy with one M8 rectangle must fail
gds-check-case: $(GDS_CASE_INPUT)
	@mkdir -p $(OWN_CHECKS_DIR)/gds
	@status=0; \
	if $(GDS_CHECK) $(GDS_CASE_INPUT) > $(OWN_CHECKS_DIR)/gds/case_library.log; then \
	  echo "cell library: passes ($$(grep stack_used $(OWN_CHECKS_DIR)/gds/case_library.log))"; \
	else \
	  echo "cell library: fails ($$(grep -m 1 FAIL $(OWN_CHECKS_DIR)/gds/case_library.log)), so the case below proves nothing"; status=1; \
	fi; \
	$(PYTHON_EXE) $(CHECKS_ROOT)/tests/cases/gds/add_m8.py $(GDS_CASE_INPUT) $(OWN_CHECKS_DIR)/gds/case_m8.gds INVx1_ASAP7_75t_L || exit 1; \
	if $(GDS_CHECK) $(OWN_CHECKS_DIR)/gds/case_m8.gds > $(OWN_CHECKS_DIR)/gds/case_m8.log; then \
	  echo "case_m8.gds: the check passed an M8 shape"; status=1; \
	elif grep -q "^FAIL no_M8: 1 shapes" $(OWN_CHECKS_DIR)/gds/case_m8.log; then \
	  echo "case_m8.gds: fails as expected ($$(grep '^FAIL' $(OWN_CHECKS_DIR)/gds/case_m8.log))"; \
	else \
	  echo "case_m8.gds: fails, but not on M8 ($$(grep -m 1 FAIL $(OWN_CHECKS_DIR)/gds/case_m8.log))"; status=1; \
	fi; \
	exit $$status

# clock tree figures at the slow, typical and fast corners, on the SPEF files
# of a sign-off run (or CLOCK_SPEF_DIR=build/handoff) or, with
# CLOCK_PARASITICS=estimate, on placement estimates. load.tcl writes its
# renamed memory libraries under FLOW_RESULTS, so that points at a scratch
# folder here.
CLOCK_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/6_final.odb
CLOCK_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/ssb/parasitics
CLOCK_PARASITICS ?= $(CLOCK_SPEF_DIR)
clock_run = cd $(CHECKS_ROOT) && FLOW_RESULTS=$(OWN_CHECKS_DIR)/clock PLATFORM_COPY=$(CHECKS_ROOT)/build/platform/asap7 \
	CLOCK_DATABASE=$(abspath $(1)) CLOCK_PARASITICS=$(2) openroad -no_init -no_splash -threads 4 -exit scripts/checks/clock_check.tcl

clock-check: $(CLOCK_DATABASE)
	@mkdir -p $(OWN_CHECKS_DIR)/clock
	@$(call clock_run,$(CLOCK_DATABASE),$(CLOCK_PARASITICS)) > $(OWN_CHECKS_DIR)/clock/clock_check.log 2>&1; status=$$?; \
	grep "^pass\|^FAIL\|^figure\|^clock check\|^Error" $(OWN_CHECKS_DIR)/clock/clock_check.log; exit $$status

# the placed database has no tree, so the check must stop on both clocks
CLOCK_CASE_DATABASE = $(CHECKS_ROOT)/build/flow/results/3_4_place.odb
clock-check-case: $(CLOCK_CASE_DATABASE)
	@mkdir -p $(OWN_CHECKS_DIR)/clock
	@if $(call clock_run,$(CLOCK_CASE_DATABASE),estimate) > $(OWN_CHECKS_DIR)/clock/case_no_tree.log 2>&1; then \
	  echo "3_4_place.odb: the check measured a database without a clock tree"; exit 1; \
	fi
	@for clock in core_clk usb_clk; do \
	  grep "^FAIL tree_$$clock: .*so there is no tree" $(OWN_CHECKS_DIR)/clock/case_no_tree.log || { echo "3_4_place.odb: $$clock not caught"; exit 1; }; \
	done
	@echo "3_4_place.odb: fails as expected"

# worst setup and hold slack from scan_en to each clock at the slow, typical
# and fast corners, one session a corner, with the flow's constraints, where
# scan_en is free. the routed block is read with sign-off's SPEF files and
# any other stage with placement estimates (make scan-en-check
# CHECK_STAGE=3_4_place).
SCAN_EN_STAGE ?= $(CHECK_STAGE)
SCAN_EN_DATABASE = $(CHECKS_ROOT)/build/flow/results/$(SCAN_EN_STAGE).odb
SCAN_EN_PARASITICS ?= $(if $(filter 6_final,$(SCAN_EN_STAGE)),$(CLOCK_SPEF_DIR),estimate)
scan_en_run = python3 $(CHECKS_ROOT)/scripts/checks/scan_en_check.py --database $(SCAN_EN_DATABASE) \
	--parasitics $(SCAN_EN_PARASITICS) --platform $(CHECKS_ROOT)/build/platform/asap7 --sdc $(1) --out $(2)

scan-en-check: $(SCAN_EN_DATABASE)
	$(call scan_en_run,$(CHECKS_ROOT)/constraints/ssb_flow.sdc,$(OWN_CHECKS_DIR)/scan_en)

# a copy of the constraints whose scan_en input delays take 20,000 ps, more
# than either multicycle allows, must fail setup to both clocks at every corner
SCAN_EN_CASE_DIR = $(OWN_CHECKS_DIR)/scan_en_case
scan-en-check-case: $(SCAN_EN_DATABASE)
	@mkdir -p $(SCAN_EN_CASE_DIR)/constraints
	@cp $(CHECKS_ROOT)/constraints/ssb_flow.sdc $(CHECKS_ROOT)/constraints/ssb_common.sdc $(SCAN_EN_CASE_DIR)/constraints/
	@sed -i 's/-max $$scan_budget \(-add_delay \)\?\[get_ports scan_en\]/-max 20000 \1[get_ports scan_en]/' \
	  $(SCAN_EN_CASE_DIR)/constraints/ssb_common.sdc
	@edits=$$(diff $(CHECKS_ROOT)/constraints/ssb_common.sdc $(SCAN_EN_CASE_DIR)/constraints/ssb_common.sdc | grep -c '^>'); \
	if [ "$$edits" != 2 ]; then echo "late_scan_en: $$edits lines edited, not the two scan_en input delays"; exit 1; fi
	@if $(call scan_en_run,$(SCAN_EN_CASE_DIR)/constraints/ssb_flow.sdc,$(SCAN_EN_CASE_DIR)/check) \
	    > $(SCAN_EN_CASE_DIR)/check.log 2>&1; then \
	  cat $(SCAN_EN_CASE_DIR)/check.log; echo "late_scan_en: the check passed a scan_en input delay of 20,000 ps"; exit 1; \
	fi
	@cat $(SCAN_EN_CASE_DIR)/check.log
	@for clock in core_clk usb_clk; do for corner in slow typical fast; do \
	  grep -q "^FAIL scan_en: $$corner: setup/$$clock: -" $(SCAN_EN_CASE_DIR)/check.log || \
	    { echo "late_scan_en: setup to $$clock at the $$corner corner not caught"; exit 1; }; \
	done; done
	@echo "late_scan_en: fails as expected"

# split of sign-off's static drop between the mesh and the rails, read from
# the voltage files of its ir check
IR_FOLDER ?= $(CHECKS_ROOT)/build/signoff/ssb/ir
IR_SPLIT = python3 $(CHECKS_ROOT)/scripts/checks/ir_split.py

ir-split:
	$(IR_SPLIT) $(IR_FOLDER)

# a voltage file with a line that can't be read must fail
ir-split-case:
	@mkdir -p $(OWN_CHECKS_DIR)/ir
	@cp $(CHECKS_ROOT)/tests/cases/ir/VDD.voltage.csv $(CHECKS_ROOT)/tests/cases/ir/VSS.voltage.csv $(OWN_CHECKS_DIR)/ir/
	@if $(IR_SPLIT) $(OWN_CHECKS_DIR)/ir > $(OWN_CHECKS_DIR)/ir/case_good.log; then \
	  echo "good voltage files: pass ($$(head -n 1 $(OWN_CHECKS_DIR)/ir/case_good.log))"; \
	else echo "good voltage files: fail"; exit 1; fi
	@sed -i '3s/,0\.[0-9]*$$/,unknown/' $(OWN_CHECKS_DIR)/ir/VSS.voltage.csv
	@if $(IR_SPLIT) $(OWN_CHECKS_DIR)/ir > $(OWN_CHECKS_DIR)/ir/case_bad.log; then \
	  echo "the split read a voltage file with an unreadable line"; exit 1; fi
	@grep "^FAIL ir_split: .*line 3 can't be read" $(OWN_CHECKS_DIR)/ir/case_bad.log

# a report with no limit: the signal nets whose wires differ between the
# detailed route and the ECO, apart from the nets that the ECO routed again
# on purpose, read from the two databases' DEF
.PHONY: eco-wires
eco-wires:
	for db in 5_3_route 5_4_eco; do \
	  cd $(CHECKS_ROOT) && WIRE_DATABASE=$$db.odb WIRE_DEF=$(FLOW_RESULTS)/$${db}_wires.def $(OPENROAD_ENV) \
	    $(OPENROAD) flow/wire_summary.tcl > $(FLOW_LOGS)/$${db}_wires.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$${db}_wires.log; exit 1; }; \
	done
	python3 $(CHECKS_ROOT)/flow/eco_wires.py $(FLOW_RESULTS)/5_3_route_wires.def $(FLOW_RESULTS)/5_4_eco_wires.def \
	  $(FLOW_RESULTS)/5_4_touched_nets.txt
