# Build, test and sign-off entry points for the iport block.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/iport.toml

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
-include model/model.mk
include checks.mk
include handoff.mk
-include rehearsal/rehearsal.mk

.PHONY: all platform views test bench early signoff clean

all: eco handoff

# DERIVED STACK
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/derive_stack.tcl
	mkdir -p $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 4 scripts/derive_stack.tcl > $(BUILD)/platform.log 2>&1 \
	    || { tail -n 30 $(BUILD)/platform.log; exit 1; }

# CI: bench, flow through placement, equivalence, early sign-off, floorplan check
TEST_STEPS := bench bench-assert bench-assert-test bench-stress-slice bench-overflow-all-vcs place equivalence early check-floorplan check-floorplan-test

test:
	@mkdir -p $(BUILD); passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/test-$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step ($$((SECONDS - start)) s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step ($$((SECONDS - start)) s)"; tail -n 40 $(BUILD)/test-$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place.def -j $(THREADS) --out $(BUILD)/signoff/early

# Memory views, rebuilt for sign-off's comparison with the committed ones
views: $(BUILD)/views/sram2p_256x64.lib

$(BUILD)/views/sram2p_256x64.lib: scripts/make_sram_views.tcl
	mkdir -p $(BUILD)/views
	tclsh scripts/make_sram_views.tcl $(BUILD)/views

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
# The own checks and the checks of the hand-off views run even when the
# sign-off command fails, and the target fails if any of the three did.
signoff: views eco handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
