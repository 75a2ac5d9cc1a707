# Build, test and sign-off entry points for the iport block.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/iport.toml

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: all platform test bench early signoff clean

all: place

# DERIVED STACK
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/derive_stack.tcl
	mkdir -p $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 4 scripts/derive_stack.tcl > $(BUILD)/platform.log 2>&1 \
	    || { tail -n 30 $(BUILD)/platform.log; exit 1; }

# CI: bench, flow through placement, equivalence, early sign-off, floorplan check
test: bench place eqcheck early check-floorplan

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place.def -j $(THREADS) --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*
