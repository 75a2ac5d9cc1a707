# SETTINGS
FLOW_BUILD        := $(BUILD)/flow
FLOW_THREADS      := 4
FLOW_NETLIST      ?= $(SYNTH_NETLIST)
FLOW_SDC          ?= $(FUNC_SDC)
FLOW_PLATFORM     := $(PLATFORM_STAMP)
FLOW_MEMORY_LEFS  := $(MEMORY_LEFS)
FLOW_MEMORY_LIBS  := $(MEMORY_LIBS)
FLOW_GRADE_TCL    := $(wildcard flow/grade_$(GRADE).tcl)
FLOW_COMMON       := flow/setup.tcl flow/settings.tcl flow/lib.tcl $(FLOW_GRADE_TCL) $(FLOW_SDC) $(FLOW_PLATFORM) \
                     $(FLOW_MEMORY_LEFS) $(FLOW_MEMORY_LIBS)
FLOW_LIMITS       := $(LIMITS)
FLOW_RCX_RULES    ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLOW_CELL_GDS     ?= $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
FLOW_LEFS         := $(PLATFORM_DIR)/tech.lef $(PLATFORM_DIR)/cells.lef $(PLATFORM_DIR)/fakeram7_256x32.lef $(FLOW_MEMORY_LEFS)
FLOW_BLACK_BOXES  := fakeram7_256x32 $(basename $(notdir $(FLOW_MEMORY_LEFS)))
FLOW_PIN_DEF      ?= flow/iport_pins.def

# Options of the clock tree command that only some place and route tools
# take, such as a bound on skew, come from the tools' make include.
PNR_TREE_OPTIONS  ?=

# Options of hold repair that only some place and route tools take, such as
# repairing only the endpoints that miss the margin.
PNR_HOLD_OPTIONS  ?=

FLOW_ENV = FLOW_GRADE=$(GRADE) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
           NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb \
           MEMORY_LEFS="$(FLOW_MEMORY_LEFS)" MEMORY_LIBS="$(FLOW_MEMORY_LIBS)" \
           TREE_OPTIONS="$(PNR_TREE_OPTIONS)" HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" RCX_RULES=$(FLOW_RCX_RULES) SIGNOFF_LIMITS=$(FLOW_LIMITS) \
           PIN_DEF=$(FLOW_PIN_DEF)

# $(1) is the script and $(2) the database it starts from, none for the
# floorplan, which reads the synthesized netlist.
flow_run = mkdir -p $(FLOW_BUILD)/logs && set -o pipefail && \
           $(FLOW_ENV) STAGE_INPUT=$(2) $(PNR) -no_init -exit -threads $(FLOW_THREADS) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(basename $(notdir $(1))).log

# The GDS merge: $(1) is the DEF and $(2) the GDS.
gds_merge = mkdir -p $(FLOW_BUILD)/logs && set -o pipefail && \
            klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd tech_file=$(PLATFORM_DIR)/asap7.lyt \
                -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd black_boxes="$(FLOW_BLACK_BOXES)" \
                2>&1 | tee $(FLOW_BUILD)/logs/$(basename $(notdir $(2)))_gds.log

# STAGES
# A stage writes its DEF, netlist and SPEF beside its database. Their rules
# run a recipe, so that make reads their new dates and the GDS merge and the
# later checks follow them.
.PHONY: floorplan global-place spares place cts route final gds eco handoff check-floorplan check-floorplan-test

floorplan: $(FLOW_BUILD)/scan.odb
global-place: $(FLOW_BUILD)/stitch.odb
spares: $(FLOW_BUILD)/spares.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
eco: $(FLOW_BUILD)/eco.gds

$(FLOW_BUILD)/floorplan.odb: flow/floorplan.tcl $(FLOW_NETLIST) $(FLOW_COMMON)
	$(call flow_run,$<,)

$(FLOW_BUILD)/macros.odb: flow/macros.tcl $(FLOW_BUILD)/floorplan.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/floorplan.odb)

$(FLOW_BUILD)/taps.odb: flow/taps.tcl $(FLOW_BUILD)/macros.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/macros.odb)

$(FLOW_BUILD)/pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/taps.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/taps.odb)

$(FLOW_BUILD)/pins.odb: flow/pins.tcl $(FLOW_PIN_DEF) $(FLOW_BUILD)/pdn.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/pdn.odb)

$(FLOW_BUILD)/scan.odb: flow/scan_swap.tcl $(FLOW_BUILD)/pins.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/pins.odb)

$(FLOW_BUILD)/stitch.odb: flow/scan_stitch.tcl $(FLOW_BUILD)/scan.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/scan.odb)

# Spare cells go in once the logic has its global places, so that their
# clusters follow the registers, and stay fixed from here on.
$(FLOW_BUILD)/spares.odb: flow/spares.tcl $(FLOW_BUILD)/stitch.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/stitch.odb)

$(FLOW_BUILD)/place.odb: flow/place.tcl $(FLOW_BUILD)/spares.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/spares.odb)

$(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v: $(FLOW_BUILD)/place.odb
	@test -e $@ || { echo "$@ was not written with its database"; exit 1; }

$(FLOW_BUILD)/cts.odb: flow/cts.tcl $(FLOW_BUILD)/place.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/place.odb)

$(FLOW_BUILD)/route.odb: flow/route.tcl $(FLOW_BUILD)/cts.odb $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/cts.odb)

$(FLOW_BUILD)/final.odb: flow/finish.tcl $(FLOW_BUILD)/route.odb $(FLOW_COMMON) $(FLOW_LIMITS)
	$(call flow_run,$<,$(FLOW_BUILD)/route.odb)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb
	@test -e $@ || { echo "$@ was not written with its database"; exit 1; }

$(FLOW_BUILD)/final.gds: flow/gds.py $(FLOW_BUILD)/final.def $(FLOW_PLATFORM) $(FLOW_MEMORY_LEFS)
	$(call gds_merge,$(FLOW_BUILD)/final.def,$@)

# ECO
# Repairs what the extracted wires still miss, and copies the routed
# database when nothing is left.
$(FLOW_BUILD)/eco.odb: flow/eco.tcl $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_COMMON)
	$(call flow_run,$<,$(FLOW_BUILD)/final.odb)

$(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco.v: $(FLOW_BUILD)/eco.odb
	@test -e $@ || { echo "$@ was not written with its database"; exit 1; }

$(FLOW_BUILD)/eco.gds: flow/gds.py $(FLOW_BUILD)/eco.def $(FLOW_PLATFORM) $(FLOW_MEMORY_LEFS)
	$(call gds_merge,$(FLOW_BUILD)/eco.def,$@)

# PIN START
# The outline and pins of a release's routed database, which the pins stage
# places again, so that the abstract stays as released while the logic
# behind it changes. The memories go along for sign-off's frozen check.
# Rerun only to renew the start of a new release:
#   make pin-start PIN_START_DB=<routed eco.odb> PIN_START_RELEASE=1.2 PIN_START_COMMIT=<commit>
.PHONY: pin-start

pin-start: flow/pin_start.tcl
	@test -n "$(PIN_START_DB)" -a -n "$(PIN_START_RELEASE)" -a -n "$(PIN_START_COMMIT)" \
	    || { echo "pin-start needs PIN_START_DB, PIN_START_RELEASE and PIN_START_COMMIT"; exit 1; }
	mkdir -p $(FLOW_BUILD)/logs && set -o pipefail && \
	PIN_START_DB=$(PIN_START_DB) PIN_START_DEF=$(FLOW_PIN_DEF).new PIN_START_RELEASE=$(PIN_START_RELEASE) \
	    PIN_START_COMMIT=$(PIN_START_COMMIT) $(PNR) -no_init -exit -threads 1 $< 2>&1 | tee $(FLOW_BUILD)/logs/pin_start.log
	mv $(FLOW_PIN_DEF).new $(FLOW_PIN_DEF)

# HANDOFF
# Views for chip integration, from the database that the ECO stage wrote.
# Each corner's timing model is written in a session of its own.
HANDOFF_DIR     := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC     := $(HANDOFF_DIR)/func.sdc

handoff: $(HANDOFF_DIR)/iport.lef

$(HANDOFF_DIR)/iport.lef: flow/handoff.tcl $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.gds $(FLOW_COMMON)
	mkdir -p $(HANDOFF_DIR)
	sed '/^set_driving_cell/d' $(FLOW_SDC) > $(HANDOFF_SDC)
	! grep -q set_driving_cell $(HANDOFF_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	    $(FLOW_ENV) STAGE_INPUT=$(FLOW_BUILD)/eco.odb HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	        HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$(FLOW_BUILD)/eco.spef \
	        $(PNR) -no_init -exit -threads $(FLOW_THREADS) $< > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	        || { tail -n 30 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/eco.v $(HANDOFF_DIR)/iport.v
	cp $(FLOW_BUILD)/eco.gds $(HANDOFF_DIR)/iport.gds
	cp $(FLOW_BUILD)/eco.spef $(HANDOFF_DIR)/iport.spef
	cp $(FLOW_SDC) $(HANDOFF_DIR)/iport.sdc
	HANDOFF_CHECK=1 HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    openroad -no_init -exit -threads 1 flow/handoff.tcl > $(HANDOFF_DIR)/check.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_DIR)/check.log; exit 1; }
	grep '^handoff' $(HANDOFF_DIR)/check.log

# FLOORPLAN CHECK
check-floorplan: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/floorplan.odb scripts/check_floorplan.tcl
	$(call flow_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/place.odb)

# The check must fail on a placed database with a memory turned back and a
# link pin moved east, read with settings that ask for a square core and M8.
FLOORPLAN_TEST := $(FLOW_BUILD)/check_test

check-floorplan-test: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/floorplan.odb scripts/check_floorplan.tcl \
                      tests/cases/floorplan_faults.tcl tests/cases/floorplan_settings.tcl \
                      tests/cases/floorplan_expected.txt
	mkdir -p $(FLOORPLAN_TEST)
	$(call flow_run,tests/cases/floorplan_faults.tcl,$(FLOW_BUILD)/place.odb)
	! $(FLOW_ENV) STAGE_INPUT=$(FLOORPLAN_TEST)/faulty.odb FLOORPLAN_SETTINGS=tests/cases/floorplan_settings.tcl \
	    $(PNR) -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOORPLAN_TEST)/check.log 2>&1
	grep -E '^(PASS|FAIL) ' $(FLOORPLAN_TEST)/check.log
	while read -r name; do \
	    grep -q "^FAIL $$name" $(FLOORPLAN_TEST)/check.log || { echo "the check missed: $$name"; exit 1; }; \
	done < tests/cases/floorplan_expected.txt
	echo "check-floorplan-test: the check failed on every planted fault"

# DROP PICTURES
# One map a rail of the static drop that a sign-off run found, drawn over the
# DEF that the run read. Sign-off takes the drop at the typical corner.
DROP_IR     ?= $(SIGNOFF_OUT)/ir
DROP_DEF    ?= $(FLOW_BUILD)/eco.def
DROP_SUPPLY ?= 0.7
DROP_LABEL  ?= $(notdir $(patsubst %/,%,$(dir $(DROP_IR))))
DROP_SCALE  ?=

.PHONY: drop-pictures

drop-pictures: scripts/drop_picture.py
	for net in VDD VSS; do \
	    python3 scripts/drop_picture.py $(DROP_IR)/$$net.voltage.csv $(DROP_DEF) \
	        runs/ir_$$(echo $$net | tr A-Z a-z)$(GRADE_SUFFIX).png --net $$net --supply $(DROP_SUPPLY) \
	        --lef $(PLATFORM_DIR)/fakeram7_256x32.lef $(FLOW_MEMORY_LEFS) --label "run $(DROP_LABEL)" \
	        $(if $(DROP_SCALE),--scale-mv $(DROP_SCALE)) || exit 1; \
	done

# METAL-ONLY CHANGE
# Maps the change file's gates and registers onto free spare cells of the
# routed database and routes only the nets whose pins change. Its outputs
# stand beside each other in a folder of their own, for a sign-off
# configuration of the change.
METAL_ECO_CHANGE ?= rehearsal/change.eco
METAL_ECO_BUILD  ?= $(BUILD)/rehearsal/flow

.PHONY: metal-eco

metal-eco: $(METAL_ECO_BUILD)/eco.gds

$(METAL_ECO_BUILD)/eco.odb: flow/metal_eco.tcl $(METAL_ECO_CHANGE) $(FLOW_BUILD)/eco.odb $(FLOW_COMMON)
	mkdir -p $(METAL_ECO_BUILD)/logs && set -o pipefail && \
	$(FLOW_ENV) FLOW_BUILD=$(METAL_ECO_BUILD) STAGE_INPUT=$(FLOW_BUILD)/eco.odb ECO_CHANGE=$(METAL_ECO_CHANGE) \
	    $(PNR) -no_init -exit -threads $(FLOW_THREADS) $< 2>&1 | tee $(METAL_ECO_BUILD)/logs/metal_eco.log

$(METAL_ECO_BUILD)/eco.def $(METAL_ECO_BUILD)/eco.v: $(METAL_ECO_BUILD)/eco.odb
	@test -e $@ || { echo "$@ was not written with its database"; exit 1; }

$(METAL_ECO_BUILD)/eco.gds: flow/gds.py $(METAL_ECO_BUILD)/eco.def $(FLOW_PLATFORM) $(FLOW_MEMORY_LEFS)
	set -o pipefail && \
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_ECO_BUILD)/eco.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/asap7.lyt \
	    -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd black_boxes="$(FLOW_BLACK_BOXES)" \
	    2>&1 | tee $(METAL_ECO_BUILD)/logs/eco_gds.log

# The stage must stop on a change that puts a second driver on a net, before
# it routes anything.
METAL_ECO_TEST := $(BUILD)/metal_eco_test

.PHONY: metal-eco-test

metal-eco-test: flow/metal_eco.tcl tests/cases/metal_eco_two_drivers.eco $(FLOW_BUILD)/eco.odb
	mkdir -p $(METAL_ECO_TEST)/logs
	! $(FLOW_ENV) FLOW_BUILD=$(METAL_ECO_TEST) STAGE_INPUT=$(FLOW_BUILD)/eco.odb ECO_CHANGE=tests/cases/metal_eco_two_drivers.eco \
	    $(PNR) -no_init -exit -threads $(FLOW_THREADS) $< > $(METAL_ECO_TEST)/logs/metal_eco.log 2>&1
	grep -E "has 2 drivers after the change" $(METAL_ECO_TEST)/logs/metal_eco.log
	@echo "$@: the stage refused a second driver on a net, as it must"

# TIMING AT ANOTHER GRADE
# A routed netlist and its SPEF timed at the slow corner in functional mode
# with this grade's constraints: the failing endpoints by unit and the worst
# paths. Run on the 900 MHz grade's layout with GRADE=1000mhz, it shows what
# the 1.0 GHz grade must fix:
#   make grade-timing GRADE=1000mhz GRADE_TIMING_FROM=build/flow
GRADE_TIMING_FROM  ?= $(FLOW_BUILD)
GRADE_TIMING_OUT   ?= $(BUILD)/grade_timing/timing.txt
GRADE_TIMING_PATHS ?= 40

.PHONY: grade-timing

grade-timing: scripts/grade_timing.tcl $(FUNC_SDC) $(PLATFORM_STAMP)
	@test -e $(GRADE_TIMING_FROM)/eco.v -a -e $(GRADE_TIMING_FROM)/eco.spef \
	    || { echo "grade-timing: $(GRADE_TIMING_FROM) holds no routed netlist and SPEF"; exit 1; }
	mkdir -p $(dir $(GRADE_TIMING_OUT))
	PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIBS="$(FLOW_MEMORY_LIBS)" MEMORY_LEFS="$(FLOW_MEMORY_LEFS)" \
	    NETLIST=$(GRADE_TIMING_FROM)/eco.v SPEF=$(GRADE_TIMING_FROM)/eco.spef SDC=$(FUNC_SDC) \
	    OUTPUT=$(GRADE_TIMING_OUT) PATHS=$(GRADE_TIMING_PATHS) \
	    openroad -no_init -exit -threads 4 scripts/grade_timing.tcl > $(dir $(GRADE_TIMING_OUT))/grade_timing.log 2>&1 \
	    || { grep -v STA-1212 $(dir $(GRADE_TIMING_OUT))/grade_timing.log | tail -n 20; exit 1; }
	cat $(GRADE_TIMING_OUT)
