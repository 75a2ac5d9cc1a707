# Build, test and sign-off entry points for the iport block.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF ?= signoff

# SPEED GRADE
# GRADE=1000mhz builds and signs off the 1.0 GHz grade in a build folder of
# its own, so that both grades build side by side from the same RTL, flow
# and frozen abstract. The 900 MHz grade is the default.
GRADE ?= 900mhz
ifeq ($(GRADE),900mhz)
BUILD       ?= build
CONFIG      := signoff/iport.toml
LIMITS      := signoff/iport.limits.toml
DESIGN_JSON := design.json
GRADE_SDC   :=
else ifeq ($(GRADE),1000mhz)
BUILD       ?= build-1000mhz
CONFIG      := signoff/iport_1000mhz.toml
LIMITS      := signoff/iport_1000mhz.limits.toml
DESIGN_JSON := design_1000mhz.json
GRADE_SDC   := constraints/grade_1000mhz.sdc
else
$(error GRADE is 900mhz or 1000mhz, not $(GRADE))
endif
GRADE_SUFFIX := $(if $(filter 900mhz,$(GRADE)),,_$(GRADE))
SIGNOFF_NAME := $(basename $(notdir $(CONFIG)))
SIGNOFF_OUT  := $(BUILD)/signoff/$(SIGNOFF_NAME)

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
-include model/model.mk
include checks.mk
include handoff.mk
-include rehearsal/rehearsal.mk

.PHONY: all platform views test bench early early-grade signoff clean

all: eco handoff

# DERIVED STACK
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/derive_stack.tcl
	mkdir -p $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 4 scripts/derive_stack.tcl > $(BUILD)/platform.log 2>&1 \
	    || { tail -n 30 $(BUILD)/platform.log; exit 1; }

# CI: bench, flow through placement, equivalence, early sign-off, floorplan check
TEST_STEPS := check-grade-design bench bench-assert bench-assert-test bench-stress-slice bench-peek-slice bench-overflow-all-vcs bench-six-vcs place equivalence early early-grade check-floorplan check-floorplan-test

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

# The 1.0 GHz grade's constraints, in every mode and corner, on this
# build's synthesized netlist, whose registers and ports are the grade's.
early-grade: $(SYNTH_NETLIST) $(PLATFORM_STAMP)
	$(SIGNOFF) run signoff/iport_1000mhz.toml -D platform=$(PLATFORM_DIR) --early $(SYNTH_NETLIST) -j $(THREADS) \
	    --out $(BUILD)/signoff/early-grade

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
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	exit $$status

# GRADE DESIGN DESCRIPTION
# design_1000mhz.json is generated from design.json with the core clock at
# 1.0 ns and the grade's constraints ahead of the functional ones; the check
# fails when the committed copy differs from a new one.
.PHONY: grade-design check-grade-design

grade-design: scripts/grade_design.py design.json
	python3 scripts/grade_design.py design.json 1.0 constraints/grade_1000mhz.sdc design_1000mhz.json

check-grade-design: scripts/grade_design.py design.json design_1000mhz.json constraints/grade_1000mhz.sdc
	@mkdir -p $(BUILD)
	python3 scripts/grade_design.py design.json 1.0 constraints/grade_1000mhz.sdc $(BUILD)/design_1000mhz.json
	diff -u design_1000mhz.json $(BUILD)/design_1000mhz.json \
	    || { echo "design_1000mhz.json differs from design.json beyond the core clock: run make grade-design"; exit 1; }
	@echo "check-grade-design: design_1000mhz.json is design.json with the core clock at 1.0 ns"

clean:
	rm -rf $(BUILD)/*
