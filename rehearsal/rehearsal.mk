# METAL-ONLY CHANGE REHEARSAL
# The patched copy of the RTL and the rehearsal's design file live under
# $(BUILD)/rehearsal, so the release's RTL and testbench stay as they are.
REHEARSAL_DIR     := $(BUILD)/rehearsal
REHEARSAL_DESIGN  := $(REHEARSAL_DIR)/design.json
REHEARSAL_PATCH   := rehearsal/config_regs.patch
REHEARSAL_BENCH   := rehearsal/rehearsal_tb.sv
REHEARSAL_RUN     := +test=error_bursts

.PHONY: rehearsal-rtl rehearsal-synth rehearsal-bench rehearsal-bench-release

rehearsal-rtl: $(REHEARSAL_DESIGN)

$(REHEARSAL_DESIGN): design.json $(REHEARSAL_PATCH) $(REHEARSAL_BENCH) rehearsal/rehearsal.mk $(wildcard rtl/*.v)
	rm -rf $(REHEARSAL_DIR)/rtl
	mkdir -p $(REHEARSAL_DIR)
	cp -r rtl $(REHEARSAL_DIR)/rtl
	patch -s -p1 -d $(REHEARSAL_DIR) < $(REHEARSAL_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] if name == "rtl/config_regs.v" else name for name in design["files"]]; \
	    design["bench"].update(top="rehearsal_tb", files=["tb/iport_model.sv", sys.argv[2]], plusargs=[sys.argv[3]]); \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(REHEARSAL_DIR)/rtl/config_regs.v $(REHEARSAL_BENCH) "$(REHEARSAL_RUN)" $@

# SYNTHESIS
# The release's own rule, pointed at the patched sources and a folder of
# its own.
REHEARSAL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REHEARSAL_DESIGN))

rehearsal-synth: $(REHEARSAL_DESIGN) $(PLATFORM_STAMP)
	$(MAKE) --no-print-directory synth BUILD=$(REHEARSAL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLATFORM_STAMP=$(PLATFORM_STAMP) DESIGN_FILES="$(REHEARSAL_FILES)"

# TESTBENCH
# $(1) is the RTL of config_regs, $(2) the run folder.
rehearsal_bench = mkdir -p $(2) && \
    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
        files = [sys.argv[2] if name.endswith("/config_regs.v") else name for name in design["files"]]; \
        print("\n".join(files + sys.argv[3:] + design["bench"]["files"]))' \
        $(REHEARSAL_DESIGN) $(1) $(BENCH_MODELS) > $(2)/files.f && \
    $(call bench_top_run,$(2)/files.f,rehearsal_tb,$(REHEARSAL_RUN)) > $(2)/run.log 2>&1; \
    echo $$? > $(2)/status; \
    grep -E '^(NOTE|MISMATCH|REHEARSAL)' $(2)/run.log

rehearsal-bench: $(REHEARSAL_DESIGN)
	@$(call rehearsal_bench,$(REHEARSAL_DIR)/rtl/config_regs.v,$(REHEARSAL_DIR)/bench); \
	log=$(REHEARSAL_DIR)/bench/run.log; \
	if [ "$$(cat $(REHEARSAL_DIR)/bench/status)" = 0 ] && ! grep -q '^BENCH FAIL' $$log \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "rehearsal-bench: the case passes on the patched RTL"; \
	else \
	    echo "rehearsal-bench: FAIL, see $$log"; exit 1; \
	fi

# The case must fail on the release's RTL by its count alone: the isolated
# words read as expected and only the final ERRORS value differs.
rehearsal-bench-release: $(REHEARSAL_DESIGN)
	@$(call rehearsal_bench,rtl/config_regs.v,$(REHEARSAL_DIR)/bench_release); \
	log=$(REHEARSAL_DIR)/bench_release/run.log; \
	if grep -q '^REHEARSAL FAIL: ERRORS reads' $$log && ! grep -q '^MISMATCH' $$log \
	   && ! grep -q '^BENCH PASS' $$log; then \
	    echo "rehearsal-bench-release: the case fails on the release RTL, as it must"; \
	else \
	    echo "rehearsal-bench-release: FAIL, the case did not show the difference, see $$log"; exit 1; \
	fi

# SIGN-OFF OF THE REHEARSAL
# The checks that a metal-only change must pass, on the changed layout, the
# changed RTL and its resynthesis; the verdict is PARTIAL because --only
# leaves the other checks out. The spare check runs on the changed database
# with the used spares named, and the scan shift check on the changed
# netlist, since equivalence holds scan enable at 0 and sees no chain.
REHEARSAL_CHECKS := frozen,rtl,equiv,lvs,drc,routing,slack,clocks,crossings,bench

.PHONY: rehearsal-signoff

rehearsal-signoff: rehearsal-rtl rehearsal-synth metal-eco
	$(SIGNOFF) run signoff/rehearsal.toml --only $(REHEARSAL_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/rehearsal
	$(MAKE) --no-print-directory check-spares CHECK_FINAL_DB=$(METAL_ECO_BUILD)/eco.odb \
	    SPARE_USED=$(METAL_ECO_BUILD)/spares_used.txt CHECKS_BUILD=$(BUILD)/rehearsal/checks
	$(MAKE) --no-print-directory check-scan-shift CHECK_NETLIST=$(METAL_ECO_BUILD)/eco.v \
	    CHECKS_BUILD=$(BUILD)/rehearsal/checks
