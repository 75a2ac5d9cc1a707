# TESTBENCH WITH ASSERTIONS
# The sign-off bench builds without assertions, so the RTL's own checks (the
# two-cycle and nine-cycle bounds among them) run here, in Poppy, on every
# bench run that design.json lists. A run passes when Poppy exits 0 and the
# log ends in BENCH PASS.
BENCH_ASSERT_DIR  := $(BUILD)/bench_assert
BENCH_MODELS      := views/sram2p_256x64.v views/sram2p_256x32.v views/fakeram7_256x32.v tb/models/ICGx2_ASAP7_75t_L.v
BENCH_THREADS     ?= 3
BENCH_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# $(1) is the folder of the RTL files (rtl for the design itself)
bench_assert = mkdir -p $(2) && \
    python3 -c 'import json, sys; d = json.load(open("design.json")); \
        print("\n".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + sys.argv[2:] + d["bench"]["files"]))' \
        $(1) $(BENCH_MODELS) > $(2)/files.f && \
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs.txt && \
    failed=0; number=0; \
    while read -r run; do \
        number=$$((number + 1)); \
        if $(SIM) sim -f $(2)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 \
               --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $$run +period_ns=$(BENCH_PERIOD) \
               > $(2)/run$$number.log 2>&1 \
           && [ "$$(grep -v '^poppy:' $(2)/run$$number.log | tail -n 1)" = "BENCH PASS" ]; then \
            echo "PASS $$run"; \
        else \
            failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 3 -iE 'error|assert|BENCH FAIL' $(2)/run$$number.log; \
        fi; \
    done < $(2)/runs.txt; \
    test $$failed -eq 0

.PHONY: bench-assert bench-assert-test

bench-assert:
	@$(call bench_assert,rtl,$(BENCH_ASSERT_DIR))

# The same runs on a copy of the RTL with a planted fault that an RTL
# assertion reports must fail.
bench-assert-test:
	rm -rf $(BENCH_ASSERT_DIR)/fault && mkdir -p $(BENCH_ASSERT_DIR)/fault
	cp -r rtl $(BENCH_ASSERT_DIR)/fault/rtl
	patch -s -p1 -d $(BENCH_ASSERT_DIR)/fault < tests/cases/assertion_fault.patch
	! $(MAKE) --no-print-directory bench-assert-fault
	echo "bench-assert-test: the assertions caught the planted fault"

bench-assert-fault:
	@$(call bench_assert,$(BENCH_ASSERT_DIR)/fault/rtl,$(BENCH_ASSERT_DIR)/fault)
