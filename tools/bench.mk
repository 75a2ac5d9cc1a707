# TESTBENCH WITH ASSERTIONS
# The sign-off bench builds without assertions, so the RTL's own checks (the
# two-cycle and nine-cycle bounds among them) run here, in Poppy, on every
# bench run that design.json lists. A run passes when Poppy exits 0 and the
# log ends in BENCH PASS.
BENCH_ASSERT_DIR  := $(BUILD)/bench_assert
BENCH_MODELS      := views/sram2p_256x64.v views/sram2p_256x32.v views/fakeram7_256x32.v tb/models/ICGx2_ASAP7_75t_L.v
BENCH_THREADS     ?= 3
BENCH_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# $(1) is the folder of the RTL files (rtl for the design itself), $(2) the
# output folder, $(3) more Poppy options and $(4) more runs, each quoted,
# after those of design.json.
bench_assert = mkdir -p $(2) && \
    python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
        print("\n".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + sys.argv[2:] + d["bench"]["files"]))' \
        $(1) $(BENCH_MODELS) > $(2)/files.f && \
    { python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'; \
      $(if $(4),printf '%s\n' $(4);) } > $(2)/runs.txt && \
    failed=0; number=0; \
    while read -r run; do \
        number=$$((number + 1)); \
        if $(SIM) sim -f $(2)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 $(3) \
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

# SIX VCS
# Every run of design.json and the directed tests below, with the RTL
# assertions on, at NUM_VCS 6, where a region holds R - 1 = 41 packets
# against 31 at the delivered 8. The sign-off bench builds only the
# delivered value.
BENCH_SIX_VCS_DIR  := $(BUILD)/bench_six_vcs
BENCH_SIX_VCS_RUNS := '+test=region_burst' '+test=two_waiting' '+test=advance_single' '+test=buffered_gap' '+test=late_route' \
                      '+test=advance_behind_single' '+test=late_grant_gap' '+test=unread_tail' '+test=skipped_under_load' \
                      '+test=advance_after_pair' '+test=advance_new_requests' '+test=burst_turns'

.PHONY: bench-six-vcs

bench-six-vcs:
	@$(call bench_assert,rtl,$(BENCH_SIX_VCS_DIR),-DBENCH_NUM_VCS=6,$(BENCH_SIX_VCS_RUNS))

# STRESS OF GRANTS HELD IN ADVANCE
# Packets of one to three words at the full link rate on a few VCs, with
# grants one to three cycles after their request, checked by the
# scoreboard's rule for a packet granted in advance and its rule against a
# pause inside a packet buffered whole. Each seed runs in Poppy on one
# thread, BENCH_THREADS seeds at a time. All 201 seeds run in make checks,
# and the slice in make test. The slice holds seed 237, which paused inside
# a packet buffered whole when the look-ahead gave up the leaving VC's read
# at a tail, and nine seeds that started a packet granted in advance two to
# eight cycles late while its route waited in the sideband write buffer.
BENCH_STRESS_DIR   ?= $(BUILD)/bench_stress
BENCH_STRESS_SEEDS ?= $(shell seq 1 200) 237
BENCH_STRESS_SLICE := 2 22 32 43 64 109 111 184 194 237

.PHONY: bench-stress bench-stress-slice

bench-stress-slice:
	@$(MAKE) --no-print-directory bench-stress BENCH_STRESS_SEEDS="$(BENCH_STRESS_SLICE)" \
	    BENCH_STRESS_DIR=$(BUILD)/bench_stress_slice

bench-stress:
	@rm -rf $(BENCH_STRESS_DIR)/seeds && mkdir -p $(BENCH_STRESS_DIR)/seeds && \
    python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
        print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
        $(BENCH_MODELS) > $(BENCH_STRESS_DIR)/files.f && \
    printf '%s\n' $(BENCH_STRESS_SEEDS) | xargs -P $(BENCH_THREADS) -I SEED sh -c \
        '$(SIM) sim -f $(BENCH_STRESS_DIR)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 \
             --threads 1 --build-threads 1 +test=advance_stress +seed=SEED +period_ns=$(BENCH_PERIOD) \
             > $(BENCH_STRESS_DIR)/seeds/seedSEED.log 2>&1; \
         echo $$? > $(BENCH_STRESS_DIR)/seeds/seedSEED.status'; \
    failed=0; total=0; \
    for seed in $(BENCH_STRESS_SEEDS); do \
        total=$$((total + 1)); log=$(BENCH_STRESS_DIR)/seeds/seed$$seed.log; \
        if [ "$$(cat $(BENCH_STRESS_DIR)/seeds/seed$$seed.status 2>/dev/null)" = 0 ] \
           && [ "$$(grep -v '^poppy:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
            echo "PASS seed $$seed"; \
        else \
            failed=$$((failed + 1)); \
            line=$$(grep -v 'warning:' $$log 2>/dev/null | grep -m 1 -iE '^MISMATCH|error|assert|BENCH FAIL'); \
            [ -n "$$line" ] || line=$$(grep -v '^poppy:' $$log 2>/dev/null | tail -n 1); \
            echo "FAIL seed $$seed: $${line:-no log $$log}"; \
        fi; \
    done; \
    echo "bench-stress: $$failed of $$total seeds failed"; \
    test $$total -gt 0 && test $$failed -eq 0

# LOOK-AHEAD PEEK
# Random traffic that keeps the requests of one VC after another waiting
# while its sixteen look-ahead entries are full, with headers that skip the
# route queue behind them (peek_stress), at eight and six VCs, with and
# without resets. A run is TEST/VCS/SEED, with /resets for +resets. All 160
# runs go in make checks and the slice in make test. The slice holds the
# runs in which a packet granted in advance started a cycle late while the
# peek held the port ahead of the leaving VC, the run whose drain was
# checked before the last word's credit came back, and the directed test of
# skipped headers behind a full look-ahead.
BENCH_PEEK_DIR   ?= $(BUILD)/bench_peek
BENCH_PEEK_RUNS  ?= $(foreach vcs,8 6,$(foreach seed,$(shell seq 1 40),peek_stress/$(vcs)/$(seed) peek_stress/$(vcs)/$(seed)/resets))
BENCH_PEEK_SLICE := peek_stress/8/10 peek_stress/8/39/resets peek_stress/6/8 peek_stress/6/14 \
                    random/6/9 random/6/35 peek_skipped/8/1 peek_skipped/6/1

.PHONY: bench-peek bench-peek-slice

bench-peek-slice:
	@$(MAKE) --no-print-directory bench-peek BENCH_PEEK_RUNS="$(BENCH_PEEK_SLICE)" \
	    BENCH_PEEK_DIR=$(BUILD)/bench_peek_slice

bench-peek:
	@rm -rf $(BENCH_PEEK_DIR)/runs && mkdir -p $(BENCH_PEEK_DIR)/runs && \
    python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
        print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
        $(BENCH_MODELS) > $(BENCH_PEEK_DIR)/files.f && \
    printf '%s\n' $(BENCH_PEEK_RUNS) | xargs -P $(BENCH_THREADS) -I RUN sh -c \
        'set -- $$(echo RUN | tr / " "); name=$$(echo RUN | tr / _); \
         $(SIM) sim -f $(BENCH_PEEK_DIR)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 -DBENCH_NUM_VCS=$$2 \
             --threads 1 --build-threads 1 +test=$$1 +seed=$$3 $${4:++$$4} +period_ns=$(BENCH_PERIOD) \
             > $(BENCH_PEEK_DIR)/runs/$$name.log 2>&1; \
         echo $$? > $(BENCH_PEEK_DIR)/runs/$$name.status'; \
    failed=0; total=0; \
    for run in $(BENCH_PEEK_RUNS); do \
        total=$$((total + 1)); name=$$(echo $$run | tr / _); log=$(BENCH_PEEK_DIR)/runs/$$name.log; \
        if [ "$$(cat $(BENCH_PEEK_DIR)/runs/$$name.status 2>/dev/null)" = 0 ] \
           && [ "$$(grep -v '^poppy:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
            echo "PASS $$run"; \
        else \
            failed=$$((failed + 1)); \
            line=$$(grep -v 'warning:' $$log 2>/dev/null | grep -m 1 -iE '^MISMATCH|error|assert|BENCH FAIL'); \
            [ -n "$$line" ] || line=$$(grep -v '^poppy:' $$log 2>/dev/null | tail -n 1); \
            echo "FAIL $$run: $${line:-no log $$log}"; \
        fi; \
    done; \
    echo "bench-peek: $$failed of $$total runs failed"; \
    test $$total -gt 0 && test $$failed -eq 0

# SWEEP OF ORDERS GRANTED IN ADVANCE
# Every part of +test=advance_orders at NUM_VCS 8 and 6, each in Poppy on one
# thread, BENCH_THREADS parts at a time, on the RTL in BENCH_ORDERS_RTL. A
# part passes when Poppy exits 0 and the log ends in BENCH PASS, which needs
# every case of the part to reach its order and keep the rule of a packet
# granted in advance. The case counts of the parts are summed for each VC
# count. The parts of one VC count take about two minutes of one thread.
BENCH_ORDERS_DIR   ?= $(BUILD)/bench_orders
BENCH_ORDERS_RTL   ?= rtl
BENCH_ORDERS_PARTS := 71
BENCH_ORDERS_RUNS  ?= $(foreach vcs,8 6,$(foreach part,$(shell seq 0 $$(($(BENCH_ORDERS_PARTS) - 1))),$(vcs)/$(part)))

.PHONY: bench-advance-orders

bench-advance-orders:
	@rm -rf $(BENCH_ORDERS_DIR)/runs && mkdir -p $(BENCH_ORDERS_DIR)/runs && \
    python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
        print("\n".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + sys.argv[2:] + d["bench"]["files"]))' \
        $(BENCH_ORDERS_RTL) $(BENCH_MODELS) > $(BENCH_ORDERS_DIR)/files.f && \
    printf '%s\n' $(BENCH_ORDERS_RUNS) | xargs -P $(BENCH_THREADS) -I RUN sh -c \
        'set -- $$(echo RUN | tr / " "); name=$$(echo RUN | tr / _); \
         $(SIM) sim -f $(BENCH_ORDERS_DIR)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 -DBENCH_NUM_VCS=$$1 \
             --threads 1 --build-threads 1 +test=advance_orders +part=$$2 +period_ns=$(BENCH_PERIOD) \
             > $(BENCH_ORDERS_DIR)/runs/$$name.log 2>&1; \
         echo $$? > $(BENCH_ORDERS_DIR)/runs/$$name.status'; \
    failed=0; total=0; \
    for run in $(BENCH_ORDERS_RUNS); do \
        total=$$((total + 1)); name=$$(echo $$run | tr / _); log=$(BENCH_ORDERS_DIR)/runs/$$name.log; \
        if [ "$$(cat $(BENCH_ORDERS_DIR)/runs/$$name.status 2>/dev/null)" != 0 ] \
           || [ "$$(grep -v '^poppy:' $$log | tail -n 1)" != "BENCH PASS" ]; then \
            failed=$$((failed + 1)); \
            line=$$(grep -v 'warning:' $$log 2>/dev/null | grep -m 1 -iE '^MISMATCH|error|assert|BENCH FAIL'); \
            [ -n "$$line" ] || line=$$(grep -v '^poppy:' $$log 2>/dev/null | tail -n 1); \
            echo "FAIL $$run: $${line:-no log $$log}"; \
        fi; \
    done; \
    for vcs in 8 6; do \
        ls $(BENCH_ORDERS_DIR)/runs/$${vcs}_*.log > /dev/null 2>&1 || continue; \
        cat $(BENCH_ORDERS_DIR)/runs/$${vcs}_*.log | \
        sed -n 's/^NOTE: advance_orders part .*: \([0-9]*\) cases run, \([0-9]*\) reached .*), \([0-9]*\) not reached, \([0-9]*\) failed .*, \([0-9]*\) need more VCs$$/\1 \2 \3 \4 \5/p' | \
        awk -v vcs=$$vcs '{parts++; run += $$1; reached += $$2; missed += $$3; broken += $$4; skipped += $$5} \
            END {printf "bench-advance-orders: NUM_VCS %d, %d parts counted: %d cases run, %d reached their order, %d not reached, %d failed, %d need more VCs\n", \
                         vcs, parts, run, reached, missed, broken, skipped}'; \
    done; \
    echo "bench-advance-orders: $$failed of $$total parts failed"; \
    test $$total -gt 0 && test $$failed -eq 0

# OVERFLOWED LONG PACKETS ON EVERY VC
# The overflow run's case of a single-word and a ten-word packet that both
# skip the full route queue, taken on every VC in turn (+all_vcs) instead of
# VC 5 alone. Packets granted in advance once started two cycles after the
# tail before them in VC 5's second round. It runs in make test and make
# checks, outside the sign-off bench, which has no room for a thirteenth run.
BENCH_ALL_VCS_DIR := $(BUILD)/bench_all_vcs

.PHONY: bench-overflow-all-vcs

bench-overflow-all-vcs:
	@mkdir -p $(BENCH_ALL_VCS_DIR) && \
    python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
        print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
        $(BENCH_MODELS) > $(BENCH_ALL_VCS_DIR)/files.f && \
    log=$(BENCH_ALL_VCS_DIR)/overflow.log; \
    if $(SIM) sim -f $(BENCH_ALL_VCS_DIR)/files.f --top iport_tb --timescale 1ns/1ps --seed 1 \
           --threads 1 --build-threads $(BENCH_THREADS) +test=overflow +all_vcs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
       && [ "$$(grep -v '^poppy:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
        echo "PASS bench-overflow-all-vcs"; \
    else \
        echo "FAIL bench-overflow-all-vcs"; grep -v 'warning:' $$log | grep -m 5 -iE '^MISMATCH|error|assert|BENCH FAIL'; exit 1; \
    fi

# ONE RUN OF ANOTHER BENCH TOP
# $(1) is the file list, $(2) the bench top and $(3) the plusargs; the
# output goes to standard output.
bench_top_run = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $(3) +period_ns=$(BENCH_PERIOD)
