# SETTINGS
CHECKS_BUILD     := $(BUILD)/checks
CHECK_THREADS    := 3
CHECK_NETLIST    ?= $(BUILD)/flow/eco.v
CHECK_FINAL_DB   ?= $(BUILD)/flow/eco.odb
CHECK_GRID_DB    ?= $(CHECK_FINAL_DB)
CHECK_CLOCK_DB   ?= $(CHECK_FINAL_DB)
CHECK_PLACED_DB  ?= $(BUILD)/flow/place.odb
CHECK_GDS        ?= $(BUILD)/flow/eco.gds
CHECK_SDC        ?= $(FUNC_SDC)
CHECK_PYTHON     ?= $(or $(PYTHON_EXE),python3)

KIT_VERILOG      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS  := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v)
KIT_LAYER_NAMES  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
OWN_CELL_MODELS  := $(wildcard tb/models/*.v)
MEMORY_MODELS    := views/sram2p_256x64.v views/sram2p_256x32.v views/fakeram7_256x32.v

include tools/checks_sim.mk

CHECK_TARGETS := check-scan-shift check-unknown-outputs check-slvt-share check-grid-share \
                 check-gds-layers check-clocks check-hold-buffers check-spares

.PHONY: checks checks-test $(CHECK_TARGETS) $(addsuffix -test,$(CHECK_TARGETS))

# ALL CHECKS
# Every check runs even when an earlier one fails, and the target fails if any did. The
# stress test has no planted fault of its own: it was seen to fail on the RTL before the
# look-ahead took routes from the sideband write buffer.
checks checks-test:
	@failed=0; \
	targets="$(addsuffix $(if $(filter checks-test,$@),-test),$(CHECK_TARGETS)) $(if $(filter checks,$@),bench-stress bench-peek bench-overflow-all-vcs)"; \
	for target in $$targets; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $$(echo $$targets | wc -w) failed"; \
	test $$failed -eq 0

# CELL MODELS
# The kit models every cell under its RVT name only. Each flavour gets its
# own renamed copy under build/, without the cells that tb/models holds.
CELL_FLAVOURS  := R L SL
CELL_MODELS    := $(foreach flavour,$(CELL_FLAVOURS), \
                      $(patsubst %.v,$(CHECKS_BUILD)/cells/%_$(flavour).v,$(notdir $(KIT_CELL_MODELS))))
OWN_CELL_NAMES := $(basename $(notdir $(OWN_CELL_MODELS)))

$(CHECKS_BUILD)/cells/stamp: $(KIT_CELL_MODELS) $(OWN_CELL_MODELS) checks.mk
	test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(KIT_VERILOG)"; exit 1; }
	mkdir -p $(@D)
	for model in $(KIT_CELL_MODELS); do \
	    for flavour in $(CELL_FLAVOURS); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	        | awk -v own="$(OWN_CELL_NAMES)" \
	            'BEGIN { split(own, names, " "); for (i in names) skip[names[i]] = 1 } \
	             /^module / { name = $$2; sub(/\(.*/, "", name); dropping = (name in skip) } \
	             !dropping { print } \
	             /^endmodule/ { dropping = 0 }' \
	        > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	    done; \
	done
	touch $@

# Prints a check's PASS and FAIL lines, tagged with $(1), or the end of
# its log $(2) when it printed none.
show_results = { sed -n 's/^\(PASS\|FAIL\) /\1 $(1)/p' $(2) | grep . || tail -n 20 $(2); }

# $(1) is the script, $(2) its environment and $(3) the log.
check_db_run = mkdir -p $(dir $(3)) && ( $(2) $(PNR) -no_init -exit -threads $(CHECK_THREADS) $(1) > $(3) 2>&1; \
               status=$$?; $(call show_results,,$(3)); exit $$status )

# SCAN SHIFT
# $(1) is the netlist and $(2) the folder of the run.
scan_shift = mkdir -p $(2) && traced=0 && shifted=0 && \
    { python3 scripts/check_scan_shift.py $(1) $(2)/chains.svh || traced=1; } && \
    printf '%s\n' +incdir+$(2) $(CELL_MODELS) $(OWN_CELL_MODELS) $(MEMORY_MODELS) $(1) \
        scripts/check_scan_shift.sv > $(2)/files.f && \
    { $(call check_sim,check_scan_shift,$(2)/files.f,$(2)/shift.log) || shifted=1; } && \
    $(call show_results,,$(2)/shift.log) && \
    test $$traced$$shifted = 00

check-scan-shift: $(CHECK_NETLIST) $(CHECKS_BUILD)/cells/stamp scripts/check_scan_shift.py scripts/check_scan_shift.sv
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_BUILD)/scan)

# The start of chain 2, a flop or the hold buffer ahead of it, takes
# scan_in[3] instead of scan_in[2].
SCAN_TEST := $(CHECKS_BUILD)/scan_test

check-scan-shift-test: $(CHECK_NETLIST) $(CHECKS_BUILD)/cells/stamp scripts/check_scan_shift.py scripts/check_scan_shift.sv
	mkdir -p $(SCAN_TEST)
	test "$$(grep -c '(scan_in\[2\])' $(CHECK_NETLIST))" = 1 \
	    || { echo "scan_in[2] does not drive exactly one pin"; exit 1; }
	sed 's/(scan_in\[2\])/(scan_in[3])/' $(CHECK_NETLIST) > $(SCAN_TEST)/broken.v
	! ( $(call scan_shift,$(SCAN_TEST)/broken.v,$(SCAN_TEST)) ) > $(SCAN_TEST)/check.log 2>&1
	cat $(SCAN_TEST)/check.log
	grep -q '^FAIL shift chain 2:' $(SCAN_TEST)/check.log
	@echo "$@: the check failed on the broken chain, as it must"

# UNKNOWN CONTROL OUTPUTS
UNKNOWN_DIR := $(CHECKS_BUILD)/unknown

check-unknown-outputs: $(DESIGN_FILES) $(CHECK_NETLIST) $(CHECKS_BUILD)/cells/stamp scripts/check_unknown_outputs.sv
	mkdir -p $(UNKNOWN_DIR)
	printf '%s\n' $(DESIGN_FILES) $(MEMORY_MODELS) $(OWN_CELL_MODELS) scripts/check_unknown_outputs.sv \
	    > $(UNKNOWN_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(OWN_CELL_MODELS) $(MEMORY_MODELS) $(CHECK_NETLIST) \
	    scripts/check_unknown_outputs.sv > $(UNKNOWN_DIR)/netlist.f
	rtl=0; netlist=0; \
	$(call check_sim,check_unknown_outputs,$(UNKNOWN_DIR)/rtl.f,$(UNKNOWN_DIR)/rtl.log) || rtl=1; \
	$(call check_sim,check_unknown_outputs,$(UNKNOWN_DIR)/netlist.f,$(UNKNOWN_DIR)/netlist.log) || netlist=1; \
	$(call show_results,rtl ,$(UNKNOWN_DIR)/rtl.log); \
	$(call show_results,netlist ,$(UNKNOWN_DIR)/netlist.log); \
	test $$rtl$$netlist = 00

# A copy of the RTL in which the occupancy count of each VC has no reset.
UNKNOWN_TEST := $(CHECKS_BUILD)/unknown_test

check-unknown-outputs-test: $(DESIGN_FILES) scripts/check_unknown_outputs.sv tests/cases/unknown_outputs_no_reset.patch
	rm -rf $(UNKNOWN_TEST)
	mkdir -p $(UNKNOWN_TEST)
	cp --parents $(DESIGN_FILES) $(UNKNOWN_TEST)
	patch -p1 -d $(UNKNOWN_TEST) < tests/cases/unknown_outputs_no_reset.patch
	printf '%s\n' $(addprefix $(UNKNOWN_TEST)/,$(DESIGN_FILES)) $(MEMORY_MODELS) $(OWN_CELL_MODELS) \
	    scripts/check_unknown_outputs.sv > $(UNKNOWN_TEST)/rtl.f
	! $(call check_sim,check_unknown_outputs,$(UNKNOWN_TEST)/rtl.f,$(UNKNOWN_TEST)/rtl.log)
	$(call show_results,rtl ,$(UNKNOWN_TEST)/rtl.log)
	grep -q '^FAIL credit_valid:' $(UNKNOWN_TEST)/rtl.log
	@echo "$@: the check failed on the register without reset, as it must"

# SLVT SHARE
check-slvt-share: $(CHECK_FINAL_DB) scripts/check_slvt_share.tcl
	$(call check_db_run,scripts/check_slvt_share.tcl,CHECK_DB=$(CHECK_FINAL_DB),$(CHECKS_BUILD)/slvt/check.log)

# Every third logic cell of the placed database turned SLVT.
SLVT_TEST := $(CHECKS_BUILD)/slvt_test

check-slvt-share-test: $(CHECK_PLACED_DB) scripts/check_slvt_share.tcl tests/cases/slvt_swap.tcl
	mkdir -p $(SLVT_TEST)
	CHECK_DB=$(CHECK_PLACED_DB) CHECK_OUTPUT=$(SLVT_TEST)/swapped.odb \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/slvt_swap.tcl > $(SLVT_TEST)/swap.log 2>&1 \
	    || { tail -n 20 $(SLVT_TEST)/swap.log; exit 1; }
	! ( $(call check_db_run,scripts/check_slvt_share.tcl,CHECK_DB=$(SLVT_TEST)/swapped.odb,$(SLVT_TEST)/check.log) )
	grep -q '^FAIL SLVT share:' $(SLVT_TEST)/check.log
	@echo "$@: the check failed on a third of the cells in SLVT, as it must"

# GRID TRACK SHARE
check-grid-share: $(CHECK_GRID_DB) scripts/check_grid_share.tcl
	$(call check_db_run,scripts/check_grid_share.tcl,CHECK_DB=$(CHECK_GRID_DB),$(CHECKS_BUILD)/grid/check.log)

# Every VDD strap on M6 and M7 of the placed database doubled.
GRID_TEST := $(CHECKS_BUILD)/grid_test

check-grid-share-test: $(CHECK_PLACED_DB) scripts/check_grid_share.tcl tests/cases/grid_extra_straps.tcl
	mkdir -p $(GRID_TEST)
	CHECK_DB=$(CHECK_PLACED_DB) CHECK_OUTPUT=$(GRID_TEST)/straps.odb \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/grid_extra_straps.tcl > $(GRID_TEST)/straps.log 2>&1 \
	    || { tail -n 20 $(GRID_TEST)/straps.log; exit 1; }
	! ( $(call check_db_run,scripts/check_grid_share.tcl,CHECK_DB=$(GRID_TEST)/straps.odb,$(GRID_TEST)/check.log) )
	grep -q '^FAIL grid share M6:' $(GRID_TEST)/check.log
	grep -q '^FAIL grid share M7:' $(GRID_TEST)/check.log
	@echo "$@: the check failed on the doubled straps, as it must"

# GDS LAYERS
check-gds-layers: $(CHECK_GDS) scripts/check_gds_layers.py
	$(CHECK_PYTHON) scripts/check_gds_layers.py $(CHECK_GDS) $(KIT_LAYER_NAMES)

GDS_TEST := $(CHECKS_BUILD)/gds_test

check-gds-layers-test: scripts/check_gds_layers.py tests/cases/gds_with_m8.py
	mkdir -p $(GDS_TEST)
	$(CHECK_PYTHON) tests/cases/gds_with_m8.py $(GDS_TEST)/m8.gds
	! $(CHECK_PYTHON) scripts/check_gds_layers.py $(GDS_TEST)/m8.gds $(KIT_LAYER_NAMES) > $(GDS_TEST)/check.log 2>&1
	cat $(GDS_TEST)/check.log
	grep -q '^FAIL layers above M7: M8 ' $(GDS_TEST)/check.log
	@echo "$@: the check failed on the M8 shape, as it must"

# CLOCK TREES
# $(1) is the database and $(2) the folder of the run. The table of both
# corners is kept for the run records.
clock_check = mkdir -p $(2) && status=0 && \
    for corner in slow fast; do \
        CHECK_DB=$(1) CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_SDC) \
        PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIBS="$(MEMORY_LIBS)" \
        $(PNR) -no_init -exit -threads $(CHECK_THREADS) scripts/check_clocks.tcl > $(2)/$$corner.log 2>&1 \
            || status=1; \
        $(call show_results,,$(2)/$$corner.log); \
    done && \
    for corner in slow fast; do sed -n '/^Clock tree at/,$$p' $(2)/$$corner.log; done > $(2)/table.txt && \
    cat $(2)/table.txt && \
    test $$status = 0

check-clocks: $(CHECK_CLOCK_DB) scripts/check_clocks.tcl $(PLATFORM_STAMP)
	$(call clock_check,$(CHECK_CLOCK_DB),$(CHECKS_BUILD)/clocks)

# The placed database has no clock tree yet. The routed one is then linked
# into a folder of its own, first with no SPEF beside it and then with a copy
# of its SPEF that lacks every second net.
CLOCK_TEST   := $(CHECKS_BUILD)/clocks_test
CLOCK_ROUTED := $(CLOCK_TEST)/routed/$(notdir $(CHECK_CLOCK_DB))

check-clocks-test: $(CHECK_PLACED_DB) $(CHECK_CLOCK_DB) scripts/check_clocks.tcl $(PLATFORM_STAMP)
	mkdir -p $(CHECKS_BUILD)
	! ( $(call clock_check,$(CHECK_PLACED_DB),$(CLOCK_TEST)) ) > $(CLOCK_TEST).log 2>&1
	cat $(CLOCK_TEST).log
	grep -q '^FAIL clock clk slow: no clock tree' $(CLOCK_TEST).log
	grep -q '^FAIL clock rx_clk fast: no clock tree' $(CLOCK_TEST).log
	mkdir -p $(dir $(CLOCK_ROUTED))
	rm -f $(basename $(CLOCK_ROUTED)).spef
	ln -sf $(abspath $(CHECK_CLOCK_DB)) $(CLOCK_ROUTED)
	! ( $(call clock_check,$(CLOCK_ROUTED),$(dir $(CLOCK_ROUTED))) ) > $(CLOCK_TEST)/routed.log 2>&1
	cat $(CLOCK_TEST)/routed.log
	grep -q '^FAIL clock parasitics slow: .* is routed, but .*\.spef is missing' $(CLOCK_TEST)/routed.log
	awk '/^\*D_NET/ { nets++; skip = nets % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(basename $(CHECK_CLOCK_DB)).spef > $(basename $(CLOCK_ROUTED)).spef
	! ( $(call clock_check,$(CLOCK_ROUTED),$(dir $(CLOCK_ROUTED))) ) > $(CLOCK_TEST)/half_spef.log 2>&1
	cat $(CLOCK_TEST)/half_spef.log
	grep -q '^FAIL clock parasitics fast: [0-9]* of [0-9]* tree drivers have no wires' $(CLOCK_TEST)/half_spef.log
	@echo "$@: the check failed on the placed database without a tree and on the routed one without its whole SPEF, as it must"

# HOLD BUFFERS
# Hold repair should mend the few paths that the clock tree leaves short,
# not every scan and data input, so the routed netlist is held to 1,500 hold
# buffers (2.5% of about 60,000 placed cells).
HOLD_BUFFER_LIMIT ?= 1500

check-hold-buffers: $(CHECK_NETLIST) scripts/hold_buffers.py
	mkdir -p $(CHECKS_BUILD)/hold
	set -o pipefail; python3 scripts/hold_buffers.py $(CHECK_NETLIST) --limit $(HOLD_BUFFER_LIMIT) \
	    | tee $(CHECKS_BUILD)/hold/check.log

# Six hold buffers, one for each class of load and two in a chain to a scan
# input, against a limit of four. Then the same netlist cut short, and with
# one buffer connected by order.
HOLD_TEST := $(CHECKS_BUILD)/hold_test
HOLD_CASE := tests/cases/hold_buffers_over.v

check-hold-buffers-test: scripts/hold_buffers.py $(HOLD_CASE)
	mkdir -p $(HOLD_TEST)
	! python3 scripts/hold_buffers.py $(HOLD_CASE) --limit 4 > $(HOLD_TEST)/over.log 2>&1
	cat $(HOLD_TEST)/over.log
	grep -q '^FAIL hold buffers: 6 in 9 placed cells, above the limit of 4$$' $(HOLD_TEST)/over.log
	test "$$(grep -cE '^(scan SI|flop D|hold buffer|macro pin|output port|logic) .* 1 +[0-9]+$$' $(HOLD_TEST)/over.log)" = 6
	grep -qE '^scan SI .* 1 +2$$' $(HOLD_TEST)/over.log
	head -n 50 $(HOLD_CASE) > $(HOLD_TEST)/cut.v
	! python3 scripts/hold_buffers.py $(HOLD_TEST)/cut.v --limit 4 > $(HOLD_TEST)/cut.log 2>&1
	cat $(HOLD_TEST)/cut.log
	grep -q '^FAIL hold buffers: cannot parse line 50 of $(HOLD_TEST)/cut.v: expected' $(HOLD_TEST)/cut.log
	test "$$(grep -c 'hold5 (.A(q0), .Y(data_out))' $(HOLD_CASE))" = 1 \
	    || { echo "no single line of $(HOLD_CASE) connects hold5 by name"; exit 1; }
	sed 's/hold5 (.A(q0), .Y(data_out))/hold5 (q0, data_out)/' $(HOLD_CASE) > $(HOLD_TEST)/by_order.v
	! python3 scripts/hold_buffers.py $(HOLD_TEST)/by_order.v --limit 4 > $(HOLD_TEST)/by_order.log 2>&1
	cat $(HOLD_TEST)/by_order.log
	grep -q '^FAIL hold buffers: cannot parse line [0-9]* of $(HOLD_TEST)/by_order.v: connections by order' \
	    $(HOLD_TEST)/by_order.log
	@echo "$@: the check failed on too many hold buffers and on both netlists it cannot parse, as it must"

# SPARE CELLS
# SPARE_USED names a file that lists the spares a metal-only change has
# taken into use, one a line.
SPARE_USED ?=

check-spares: $(CHECK_FINAL_DB) scripts/check_spares.tcl flow/settings.tcl flow/lib.tcl
	$(call check_db_run,scripts/check_spares.tcl,CHECK_DB=$(CHECK_FINAL_DB) SPARE_USED=$(SPARE_USED),$(CHECKS_BUILD)/spares/check.log)

# Every spare cluster that lies in the northern third of the core removed,
# which leaves the route tables and the credit bus registers far from any
# spare.
SPARES_TEST := $(CHECKS_BUILD)/spares_test

check-spares-test: $(CHECK_FINAL_DB) scripts/check_spares.tcl flow/settings.tcl flow/lib.tcl \
                   tests/cases/spares_region_removed.tcl
	mkdir -p $(SPARES_TEST)
	CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(SPARES_TEST)/region_removed.odb \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/spares_region_removed.tcl > $(SPARES_TEST)/remove.log 2>&1 \
	    || { tail -n 20 $(SPARES_TEST)/remove.log; exit 1; }
	grep '^removed ' $(SPARES_TEST)/remove.log
	! ( $(call check_db_run,scripts/check_spares.tcl,CHECK_DB=$(SPARES_TEST)/region_removed.odb SPARE_USED=,$(SPARES_TEST)/check.log) )
	grep -q '^FAIL spare distance ' $(SPARES_TEST)/check.log
	@echo "$@: the check failed on the spares missing from the northern third, as it must"

# PLANTED FAULTS
# The sign-off faults check plants each of these in a copy of the project
# and its build, then runs the check on the damaged file, which make must
# not rebuild (make -o). Each overwrites the file that its check reads.
.PHONY: fault-slvt-swap fault-grid-straps fault-gds-m8 fault-floorplan fault-spares

fault-slvt-swap:
	CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECK_FINAL_DB) \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/slvt_swap.tcl

fault-grid-straps:
	CHECK_DB=$(CHECK_GRID_DB) CHECK_OUTPUT=$(CHECK_GRID_DB) \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/grid_extra_straps.tcl

fault-gds-m8:
	$(CHECK_PYTHON) tests/cases/gds_with_m8.py $(CHECK_GDS)

fault-spares:
	CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECK_FINAL_DB) \
	    $(PNR) -no_init -exit -threads $(CHECK_THREADS) tests/cases/spares_region_removed.tcl

# The floorplan faults, read with the settings that ask for a square core
# and M8, replace the placed database.
fault-floorplan:
	mkdir -p $(FLOW_BUILD)/check_test
	$(call flow_run,tests/cases/floorplan_faults.tcl,$(FLOW_BUILD)/place.odb)
	cp $(FLOW_BUILD)/check_test/faulty.odb $(FLOW_BUILD)/place.odb
	sed -n '/^# A square core/,$$p' tests/cases/floorplan_settings.tcl >> flow/settings.tcl

# DRC ON FURTHER SEEDS
# Sign-off's drc checks a sample of the die's 10 um windows, and each seed
# draws another sample from the same routed layout. make -j2 THREADS=4 runs
# two seeds at a time.
DRC_SEEDS        ?= 11 12 13 14
DRC_MAIN         ?= $(SIGNOFF_OUT)/drc
DRC_SEED_REPORTS := $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc-seed-$(seed)/report.json)
DRC_WINDOWS      := $(BUILD)/signoff/drc_windows.txt

.PHONY: drc-seeds drc-seeds-test

# A seed whose drc finds a marker ends in SIGNOFF FAIL but keeps its report,
# so that drc_windows.py prints the marker beside the windows and fails the
# target. A run that leaves no report fails here. The log stays beside the
# folder, which every run empties first.
$(BUILD)/signoff/drc-seed-%/report.json: $(CHECK_GDS)
	mkdir -p $(@D)
	start=$$SECONDS; \
	$(SIGNOFF) run $(CONFIG) --only drc --seed $* -j $(THREADS) --out $(@D) > $(@D).log 2>&1; \
	status=$$?; \
	echo "drc seed $*: exit $$status after $$((SECONDS - start)) s" | tee -a $(@D).log; \
	grep '^SIGNOFF' $(@D).log; \
	test -f $@

drc-seeds: $(DRC_SEED_REPORTS) scripts/drc_windows.py
	set -o pipefail; \
	$(CHECK_PYTHON) scripts/drc_windows.py --def $(FLOW_BUILD)/eco.def main=$(DRC_MAIN) \
	    $(foreach seed,$(DRC_SEEDS),$(seed)=$(BUILD)/signoff/drc-seed-$(seed)/drc) \
	| tee $(DRC_WINDOWS)

# Copies of the main folder with a window log cut short, a window above the
# die, a window spread over it, a drc that could not run and a marker in a
# judged rule, beside a missing folder and one with no window file.
DRC_WINDOWS_TEST  := $(CHECKS_BUILD)/drc_windows_test
DRC_WINDOWS_CASES := missing empty unfinished outside spread error marker

drc-seeds-test: scripts/drc_windows.py tests/cases/drc_window_faults.py
	mkdir -p $(DRC_WINDOWS_TEST)
	$(CHECK_PYTHON) tests/cases/drc_window_faults.py $(DRC_MAIN) $(DRC_WINDOWS_TEST)/cases
	! $(CHECK_PYTHON) scripts/drc_windows.py --def $(FLOW_BUILD)/eco.def \
	    $(foreach case,$(DRC_WINDOWS_CASES),$(case)=$(DRC_WINDOWS_TEST)/cases/$(case)/drc) \
	    > $(DRC_WINDOWS_TEST)/check.log 2>&1
	grep '^FAIL' $(DRC_WINDOWS_TEST)/check.log
	grep -q '^FAIL drc windows missing: .* is not a folder$$' $(DRC_WINDOWS_TEST)/check.log
	grep -q '^FAIL drc windows empty: .* holds no window file$$' $(DRC_WINDOWS_TEST)/check.log
	grep -q "^FAIL drc windows unfinished: window0 did not run to its end" $(DRC_WINDOWS_TEST)/check.log
	grep -q '^FAIL drc windows outside: .*window1.gds: 1 shape outside the die' $(DRC_WINDOWS_TEST)/check.log
	grep -q "^FAIL drc windows spread: .*window0.gds: no window of the die's grid holds its shapes" $(DRC_WINDOWS_TEST)/check.log
	grep -q '^FAIL drc windows error: drc in .* ended as fail: deck.drc stopped early$$' $(DRC_WINDOWS_TEST)/check.log
	grep -q '^FAIL drc windows marker: 1 marker in M2.W.1$$' $(DRC_WINDOWS_TEST)/check.log
	grep -q '^  MARKER M2.W.1 30.0 120.0 30.1 120.018$$' $(DRC_WINDOWS_TEST)/check.log
	@echo "$@: the check failed on each of the seven bad folders, as it must"
