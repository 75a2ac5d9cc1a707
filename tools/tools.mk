# TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS ?= 4

# DESIGN
DESIGN_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR ?= $(BUILD)/platform
PLATFORM_STAMP ?= $(PLATFORM_DIR)/checked
MEMORY_LIBS  ?= views/sram2p_256x64.lib views/sram2p_256x32.lib
MEMORY_LEFS  ?= views/sram2p_256x64.lef views/sram2p_256x32.lef

# A grade's constraints file sets the core period ahead of the functional
# constraints; the copy that joins them is what synthesis, the flow and the
# hand-off views read in that grade.
ifeq ($(GRADE_SDC),)
FUNC_SDC     ?= constraints/func.sdc
else
FUNC_SDC     ?= $(BUILD)/constraints/func.sdc

$(FUNC_SDC): $(GRADE_SDC) constraints/func.sdc
	mkdir -p $(@D)
	cat $^ > $@
endif

# SYNTHESIS
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/tools.mk $(DESIGN_JSON) $(DESIGN_FILES) $(FUNC_SDC) $(MEMORY_LIBS) $(MEMORY_LEFS) $(PLATFORM_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl out=$(SYNTH_DIR) top=$(DESIGN_TOP) sdc=$(FUNC_SDC) \
	    platform=$(PLATFORM_DIR) threads=$(TOOL_THREADS) \
	    memory_libs="$(MEMORY_LIBS)" memory_lefs="$(MEMORY_LEFS)" \
	    $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with every input one level below.
EQUIV_DIR     := $(SYNTH_DIR)/eqcheck
EQUIV_NETLIST ?= $(BUILD)/flow/place.v
EQUIV_REMOVED := scan_out

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml tools/eqcheck/remove_outputs.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	set -e; \
	work=$$(realpath $(EQUIV_DIR)); \
	libs=$$(realpath $(PLATFORM_DIR)/lib/asap7sc7p5t_*_SS_*.lib* $(PLATFORM_DIR)/lib/fakeram7_256x32.lib $(MEMORY_LIBS)); \
	$(SYNTH) ref --top $(DESIGN_TOP) $$(printf -- '--lib %s ' $$libs) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $$work/in/ref.findings \
	    -o $$work/in/ref.v $(DESIGN_FILES) > $$work/ref.log 2>&1 \
	    || { tail -n 20 $$work/ref.log; exit 1; }; \
	python3 tools/eqcheck/remove_outputs.py $(EQUIV_NETLIST) $(DESIGN_TOP) $$work/in/net.v $(EQUIV_REMOVED); \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the RTL leaves values open, so x in the reference matches any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; \
	fi; \
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$$(printf "'%s'," $$libs | sed 's/,$$//')|" tools/eqcheck/job.yaml > $$work/job.yaml; \
	cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	touch $@

# CLOCK TREE
# The tree builder spends skew on timing unless it is bounded.
PNR_TREE_OPTIONS := -max_skew 25

# HOLD REPAIR
# Without this option the router's hold repair also pads endpoints that
# already meet the hold margin, some hundreds of cells a stage.
PNR_HOLD_OPTIONS := -hold_missed_only
