SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 4
SIGNOFF_JOBS ?= 8
export NUM_CORES

-include flow/flow.mk
-include flow/handoff.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include formal/formal.mk
-include scripts/checks.mk

# release 1.2 bars that sign-off has no figure for
POWER_LIMITS = stdcell_mw=9.0 clock_buffers=1200 hold_cells=1200
-include scripts/power/power.mk

.PHONY: help ci signoff-ci signoff-early signoff formal unit

help:
	@echo "make ci        kit check; lock, design, bench and mutants; flow through global placement; early sign-off; floorplan check"
	@echo "make model     Murphi models (outside CI)"
	@echo "make unit      unit testbenches (outside CI)"
	@echo "make place, make cts, make groute, make route, make gds   flow stages after synthesis"
	@echo "make signoff   the whole flow to GDS, the whole sign-off run and the own checks (hours)"
	@echo "make handoff   GDS, netlist, constraints, SPEF, Liberty and LEF under build/handoff"

signoff-ci:
	signoff run signoff/ssb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci

signoff-early: ci-place
	signoff run signoff/ssb.toml --early build/flow/results/3_2_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

# proof of the asynchronous FIFO pair with independent resets
formal:
	formal/async_fifo/run.sh

# unit testbenches; the ports test keeps four known misses at 16- and 32-byte packets
unit:
	@status=0; \
	for test in buffer alloc ports usb; do tests/unit/$$test/run.sh || status=1; done; \
	$(MAKE) -C tests/unit/sched all || status=1; \
	exit $$status

ci: kit-check signoff-ci xcheck-selftest formal ci-place signoff-early floorplan-check floorplan-check-case kit-check-case

# the kit is checked ahead of anything that reads it, also under -j
signoff-ci signoff-early $(FLOW_RESULTS)/1_synth.v: | kit-check

# the whole sign-off run on the routed block, then the own checks. every check
# runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_OUT = build/signoff/ssb
SIGNOFF_ARGS ?=
signoff: kit-check $(FLOW_RESULTS)/6_final.gds
	@status=0; \
	signoff run signoff/ssb.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	for check in scan-check xcheck xcheck-netlist floorplan-check-placed floorplan-check gds-check clock-check scan-en-check ir-split \
	    power-breakdown scan-selftest xcheck-selftest xcheck-netlist-case floorplan-check-case gds-check-case clock-check-case \
	    scan-en-check-case ir-split-case power-breakdown-case kit-check-case; do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
