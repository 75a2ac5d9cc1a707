# SETTINGS
VIEWS_BUILD      := $(BUILD)/handoff_checks
VIEW_LEF         ?= $(HANDOFF_DIR)/iport.lef
VIEW_GDS         ?= $(HANDOFF_DIR)/iport.gds
VIEW_NETLIST     ?= $(HANDOFF_DIR)/iport.v
VIEW_SPEF        ?= $(HANDOFF_DIR)/iport.spef
VIEW_THREADS     := 2
VIEW_PYTHON      ?= $(or $(PYTHON_EXE),python3)
PARENT_CORNERS   := SS FF

# The parent's slack of each interface must come within this many ps of the
# flat timing's. The parent drives each input through a real BUFx4, where
# flat timing adds only the load-dependent part of the driving cell's delay
# (2.5 ps on the link), and the model's tables are interpolated at the
# parent's slews and loads. The clock pins take the same driving cell in
# both. That leaves a few ps, so 10 ps is allowed.
INTERFACE_TOLERANCE := 10

.PHONY: pin-table spare-table layout-picture check-views check-views-test check-parent-timing check-parent-timing-test handoff-checks

# SHIFT MODE CONSTRAINTS
# The timing models are written in functional mode. The shift mode's
# constraints go out beside the functional ones.
handoff: $(HANDOFF_DIR)/iport_shift.sdc

$(HANDOFF_DIR)/iport_shift.sdc: $(GRADE_SDC) constraints/shift.sdc $(HANDOFF_DIR)/iport.lef
	cat $(GRADE_SDC) constraints/shift.sdc > $@

# PIN TABLE
# Written into the integration notes' folder from the abstract of this build.
pin-table: $(VIEW_LEF) scripts/pin_table.py scripts/lef_pins.py
	python3 scripts/pin_table.py $(VIEW_LEF) iport > doc/pins.rst.new
	mv doc/pins.rst.new doc/pins.rst

# SPARE TABLE
# The spare clusters of this build's routed DEF, for the integration notes,
# one table a grade.
spare-table: $(FLOW_BUILD)/eco.def scripts/spare_table.py
	python3 scripts/spare_table.py $(FLOW_BUILD)/eco.def spare_ $(PLATFORM_DIR)/cells.lef > doc/spares$(GRADE_SUFFIX).rst.new
	mv doc/spares$(GRADE_SUFFIX).rst.new doc/spares$(GRADE_SUFFIX).rst

# VIEWS AGAINST EACH OTHER
check-views: $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST) scripts/check_views.py scripts/lef_pins.py
	$(VIEW_PYTHON) scripts/check_views.py $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST) iport

# An abstract with one pin renamed, one pin moved off its label and an M8
# obstruction.
VIEWS_TEST := $(VIEWS_BUILD)/views_test

check-views-test: $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST) scripts/check_views.py tests/cases/abstract_faults.py
	mkdir -p $(VIEWS_TEST)
	python3 tests/cases/abstract_faults.py $(VIEW_LEF) $(VIEWS_TEST)/faulty.lef
	! $(VIEW_PYTHON) scripts/check_views.py $(VIEWS_TEST)/faulty.lef $(VIEW_GDS) $(VIEW_NETLIST) iport \
	    > $(VIEWS_TEST)/check.log 2>&1
	cat $(VIEWS_TEST)/check.log
	grep -q '^FAIL abstract and netlist ports: link_vc_2 is in the abstract only' $(VIEWS_TEST)/check.log
	grep -q '^FAIL abstract pins and layout labels: .*xbar_data\[17\] on M4' $(VIEWS_TEST)/check.log
	grep -q '^FAIL abstract layers up to M7: 1 shapes on M8' $(VIEWS_TEST)/check.log
	@echo "$@: the check failed on every planted fault, as it must"

# PARENT TIMING
# $(1) is the corner, $(2) the timing model and $(3) the folder of the run.
PARENT_DIR := $(VIEWS_BUILD)/parent

$(PARENT_DIR)/iport_pair.v $(PARENT_DIR)/interfaces.tcl: $(VIEW_LEF) $(LIMITS) scripts/make_parent.py scripts/lef_pins.py
	python3 scripts/make_parent.py $(VIEW_LEF) $(LIMITS) iport $(PARENT_DIR)

$(PARENT_DIR)/flat_%.txt: $(VIEW_NETLIST) $(VIEW_SPEF) $(FUNC_SDC) $(PARENT_DIR)/interfaces.tcl scripts/flat_interface_timing.tcl $(PLATFORM_STAMP)
	TIMING_CORNER=$* PLATFORM_DIR=$(PLATFORM_DIR) INTERFACES=$(PARENT_DIR)/interfaces.tcl \
	    MEMORY_LIBS="$(MEMORY_LIBS)" MEMORY_LEFS="$(MEMORY_LEFS)" NETLIST=$(VIEW_NETLIST) DESIGN=iport \
	    SPEF=$(VIEW_SPEF) SDC=$(FUNC_SDC) OUTPUT=$@.part \
	    openroad -no_init -exit -threads $(VIEW_THREADS) scripts/flat_interface_timing.tcl > $(PARENT_DIR)/flat_$*.log 2>&1 \
	    || { grep -v STA-1212 $(PARENT_DIR)/flat_$*.log | tail -n 20; exit 1; }
	mv $@.part.paths $@.paths
	mv $@.part $@

parent_run = mkdir -p $(3) && \
    TIMING_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) INTERFACES=$(PARENT_DIR)/interfaces.tcl MODEL=$(2) \
    ABSTRACT=$(VIEW_LEF) PARENT=$(PARENT_DIR)/iport_pair.v DESIGN=iport FLAT=$(PARENT_DIR)/flat_$(1).txt \
    OUTPUT=$(3)/parent_$(1).txt \
    openroad -no_init -exit -threads $(VIEW_THREADS) scripts/parent_timing.tcl > $(3)/parent_$(1).log 2>&1 \
    || { grep -v STA-1212 $(3)/parent_$(1).log | tail -n 20; exit 1; }

compare_run = python3 scripts/compare_interface_timing.py $(INTERFACE_TOLERANCE) \
    $(foreach corner,$(PARENT_CORNERS),$(PARENT_DIR)/flat_$(corner).txt $(1)/parent_$(corner).txt)

check-parent-timing: $(foreach corner,$(PARENT_CORNERS),$(PARENT_DIR)/flat_$(corner).txt $(HANDOFF_DIR)/iport_$(corner).lib) \
                     $(PARENT_DIR)/iport_pair.v scripts/parent_timing.tcl scripts/compare_interface_timing.py
	$(foreach corner,$(PARENT_CORNERS),$(call parent_run,$(corner),$(HANDOFF_DIR)/iport_$(corner).lib,$(PARENT_DIR)) && ) true
	$(call compare_run,$(PARENT_DIR))

# The slow model with 60 ps more setup time on every link pin, as a model
# written against the wrong clock arrival would have.
PARENT_TEST := $(VIEWS_BUILD)/parent_test

check-parent-timing-test: $(foreach corner,$(PARENT_CORNERS),$(PARENT_DIR)/flat_$(corner).txt $(HANDOFF_DIR)/iport_$(corner).lib) \
                          $(PARENT_DIR)/iport_pair.v scripts/parent_timing.tcl scripts/compare_interface_timing.py \
                          tests/cases/model_late_link.py
	mkdir -p $(PARENT_TEST)
	python3 tests/cases/model_late_link.py $(HANDOFF_DIR)/iport_SS.lib $(PARENT_TEST)/iport_SS.lib
	$(call parent_run,SS,$(PARENT_TEST)/iport_SS.lib,$(PARENT_TEST))
	$(call parent_run,FF,$(HANDOFF_DIR)/iport_FF.lib,$(PARENT_TEST))
	! $(call compare_run,$(PARENT_TEST)) > $(PARENT_TEST)/compare.log 2>&1
	cat $(PARENT_TEST)/compare.log
	grep -q '^FAIL link in setup SS:' $(PARENT_TEST)/compare.log
	@echo "$@: the check failed on the late link model, as it must"

# ALL
handoff-checks:
	@failed=0; \
	for target in check-views check-views-test check-parent-timing check-parent-timing-test; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of 4 failed"; \
	test $$failed -eq 0

# LAYOUT PICTURE
# The routed layout with M1, M4 and M7 shown and the spare clusters marked
# in green, for the README and the run records.
PICTURE_PNG ?= runs/route$(GRADE_SUFFIX).png

layout-picture: $(FLOW_BUILD)/eco.def scripts/picture.py scripts/spare_table.py
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/eco.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_SPARES=spare_ \
	    klayout -zz -r scripts/picture.py
