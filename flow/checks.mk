ifndef STAMPS
include flow/flow.mk
endif
include tools/checks.mk

.PHONY: own-checks own-checks-cases ir-maps
.PHONY: check-idle-power check-idle-power-case check-shift-ir check-shift-ir-case check-stagger check-stagger-case
.PHONY: check-xprop check-xprop-case check-mbist-netlist check-mbist-netlist-case

own-checks: check-idle-power check-shift-ir check-stagger check-clock-tree check-shift-spread check-xprop check-mbist-netlist ir-maps
own-checks-cases: check-idle-power-case check-shift-ir-case check-stagger-case check-clock-tree-case check-shift-spread-case check-xprop-case check-mbist-netlist-case

# DESIGN UNDER CHECK
# The final routed layout by default. CHECK_STAGE=6_final takes the routed
# layout before the ECO.
CHECKS := build/checks
CHECK_STAGE ?= 7_eco
CHECK_DIR = $(CHECKS)/$(CHECK_STAGE)
CHECK_NETLIST ?= $(FLOW)/$(CHECK_STAGE).v
CHECK_DEF ?= $(FLOW)/$(CHECK_STAGE).def
CHECK_SPEF = $(CHECKS)/$(CHECK_STAGE).spef
CHECK_LAYOUT = DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF)
MACRO_VIEWS = $(FLOW)/macros/fakeram_256x64.lib $(FLOW)/macros/fakeram7_128x64.lib
SRAM_MODELS = models/fakeram_256x64.sv models/fakeram7_128x64.sv
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_TCL = scripts/check_design.tcl flow/settings.tcl

$(FLOW)/7_eco.def: $(FLOW)/7_eco.odb

$(CHECK_SPEF): $(CHECK_DEF) scripts/check_extract.tcl
	@mkdir -p $(CHECKS)
	DEF=$(CHECK_DEF) SPEF=$@ $(CHECK_OPENROAD_CMD) scripts/check_extract.tcl > $(CHECKS)/extract.log 2>&1 || (tail -20 $(CHECKS)/extract.log; exit 1)
	@grep "^extract:" $(CHECKS)/extract.log

# A copy of the netlist for simulation, and the cells that the Liberty
# gives no function.
define netlist_copy
	@mkdir -p $(1)
	python3 scripts/netlist_sim_prep.py $(CHECK_NETLIST) $(FLOW)/sim/cells.v $(1) $(2)
endef

# IDLE AGAINST FULL LOAD
# The testbench's workload on the netlist, then one run for each window.
IDLE_DIR = $(CHECK_DIR)/idle_power
IDLE_CASE_DIR = $(CHECK_DIR)/idle_power_case
WORKLOAD_FILES = scripts/workload_activity.py scripts/saif_names.py scripts/activity_window.sv scripts/netlist_sim_prep.py $(BENCH_FILES)

define workload_activity
	$(call netlist_copy,$(1),$(2))
	printf '%s\n' rtl/itp_pkg.sv $(FLOW)/sim/cells.v $(1)/extra_cells.v $(1)/netlist.v $(BENCH_FILES) scripts/activity_window.sv > $(1)/files.f
	python3 scripts/workload_activity.py $(1) --activity "$(SIM_ACTIVITY)" -- $(CHECK_SIM_CMD) -f $(1)/files.f --top zincite_itp_tb \
	    > $(1)/activity.log 2>&1 || (tail -5 $(1)/activity.log; exit 1)
	@cat $(1)/activity.log
endef

$(IDLE_DIR)/windows.txt: $(CHECK_NETLIST) $(FLOW)/sim/cells.v $(WORKLOAD_FILES)
	$(call workload_activity,$(IDLE_DIR))

check-idle-power: $(IDLE_DIR)/windows.txt $(CHECK_SPEF) $(MACRO_VIEWS) scripts/idle_power.tcl $(CHECK_TCL)
	ACTIVITY=$(IDLE_DIR) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1 \
	    || (grep "^idle_power:" $(IDLE_DIR)/power.log || tail -20 $(IDLE_DIR)/power.log; exit 1)
	@grep "^idle_power:" $(IDLE_DIR)/power.log

# The unit clock gates held open must fail the idle limit.
$(IDLE_CASE_DIR)/windows.txt: $(CHECK_NETLIST) $(FLOW)/sim/cells.v $(WORKLOAD_FILES) tests/cases/idle_gates_open.txt
	$(call workload_activity,$(IDLE_CASE_DIR),--open-gates tests/cases/idle_gates_open.txt)

check-idle-power-case: $(IDLE_CASE_DIR)/windows.txt $(CHECK_SPEF) $(MACRO_VIEWS) scripts/idle_power.tcl $(CHECK_TCL)
	! ACTIVITY=$(IDLE_CASE_DIR) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/idle_power.tcl > $(IDLE_CASE_DIR)/power.log 2>&1
	@grep "^idle_power:" $(IDLE_CASE_DIR)/power.log
	@grep -q "^idle_power: FAIL idle power is" $(IDLE_CASE_DIR)/power.log
	@echo "idle_power fails the netlist with its unit clock gates held open"

# STATIC IR IN SHIFT
# Every chain shifts a random pattern. The activity starts once the chains
# are full.
SHIFT_DIR = $(CHECK_DIR)/shift_ir
SHIFT_CASE_DIR = $(CHECK_DIR)/shift_ir_case
SHIFT_FILL_NS = 4000
IR_FILES = scripts/shift_ir.tcl scripts/ir_sources.py scripts/ir_map.py $(CHECK_TCL)

$(SHIFT_DIR)/shift.saif: $(CHECK_NETLIST) $(FLOW)/sim/cells.v scripts/shift_activity_tb.sv scripts/saif_names.py scripts/netlist_sim_prep.py $(SRAM_MODELS)
	$(call netlist_copy,$(SHIFT_DIR))
	printf '%s\n' $(FLOW)/sim/cells.v $(SHIFT_DIR)/extra_cells.v $(SHIFT_DIR)/netlist.v $(SRAM_MODELS) scripts/shift_activity_tb.sv > $(SHIFT_DIR)/files.f
	$(CHECK_SIM_CMD) -f $(SHIFT_DIR)/files.f --top shift_activity_tb +fill_ns=$(SHIFT_FILL_NS) \
	    $(call sim_activity,$@,shift_activity_tb.dut,$(SHIFT_FILL_NS)000) > $(SHIFT_DIR)/shift_sim.log 2>&1 \
	    || (tail -20 $(SHIFT_DIR)/shift_sim.log; rm -f $@; exit 1)
	@grep "^shift activity:" $(SHIFT_DIR)/shift_sim.log
	python3 scripts/saif_names.py $@

# $(1) folder, $(2) workload, $(3) activity
ir_run = WORKLOAD=$(2) SAIF=$(3) OUT=$(1) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/shift_ir.tcl > $(1)/$(2)_ir.log 2>&1

check-shift-ir: $(SHIFT_DIR)/shift.saif $(CHECK_SPEF) $(MACRO_VIEWS) $(IR_FILES)
	@mkdir -p $(SHIFT_DIR)
	python3 scripts/ir_sources.py signoff/zincite_itp.toml $(SHIFT_DIR)
	$(call ir_run,$(SHIFT_DIR),shift,$<); status=$$?; \
	    grep "^shift_ir:" $(SHIFT_DIR)/shift_ir.log || tail -20 $(SHIFT_DIR)/shift_ir.log; \
	    test ! -s $(SHIFT_DIR)/shift_VSS.volt || python3 scripts/ir_map.py $(CHECK_DEF) $(SHIFT_DIR)/shift_VDD.volt \
	        $(SHIFT_DIR)/shift_VSS.volt "static IR in shift, $(CHECK_STAGE), make check-shift-ir" $(CHECKS)/ir_shift_$(CHECK_STAGE).png; \
	    exit $$status

# A grid fed at one bump of each rail must fail the limit.
check-shift-ir-case: $(SHIFT_DIR)/shift.saif $(CHECK_SPEF) $(MACRO_VIEWS) $(IR_FILES) tests/cases/ir_one_bump.toml
	@mkdir -p $(SHIFT_CASE_DIR)
	python3 scripts/ir_sources.py tests/cases/ir_one_bump.toml $(SHIFT_CASE_DIR)
	! $(call ir_run,$(SHIFT_CASE_DIR),shift,$<)
	@grep "^shift_ir:" $(SHIFT_CASE_DIR)/shift_ir.log
	@grep -q "^shift_ir: FAIL static drop in shift" $(SHIFT_CASE_DIR)/shift_ir.log
	@echo "shift_ir fails the grid fed at one bump of each rail"

# The full-load map, from the load window of the idle check. The map of the
# shift workload comes with check-shift-ir.
ir-maps: $(IDLE_DIR)/windows.txt $(CHECK_SPEF) $(MACRO_VIEWS) $(IR_FILES)
	@mkdir -p $(SHIFT_DIR)
	python3 scripts/ir_sources.py signoff/zincite_itp.toml $(SHIFT_DIR)
	$(call ir_run,$(SHIFT_DIR),load,$(IDLE_DIR)/load.saif) || (tail -20 $(SHIFT_DIR)/load_ir.log; exit 1)
	@grep "^shift_ir:" $(SHIFT_DIR)/load_ir.log
	python3 scripts/ir_map.py $(CHECK_DEF) $(SHIFT_DIR)/load_VDD.volt $(SHIFT_DIR)/load_VSS.volt \
	    "static IR at full load, $(CHECK_STAGE), make ir-maps" $(CHECKS)/ir_load_$(CHECK_STAGE).png

# STAGGER STEPS
STAGGER_DIR = $(CHECK_DIR)/stagger

check-stagger: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/stagger.tcl $(CHECK_TCL) constraints/shift.sdc
	@mkdir -p $(STAGGER_DIR)
	$(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/stagger.tcl > $(STAGGER_DIR)/stagger.log 2>&1 \
	    || (grep "^stagger" $(STAGGER_DIR)/stagger.log || tail -20 $(STAGGER_DIR)/stagger.log; exit 1)
	@sed -n "/^stagger: arrival/,/^stagger: PASS/p" $(STAGGER_DIR)/stagger.log

# Group 2's mux stuck on the undelayed clock must fail its steps.
check-stagger-case: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/stagger.tcl $(CHECK_TCL) tests/cases/stagger_select_stuck.tcl
	@mkdir -p $(STAGGER_DIR)
	! CASE=tests/cases/stagger_select_stuck.tcl $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/stagger.tcl > $(STAGGER_DIR)/stagger_case.log 2>&1
	@grep "^stagger" $(STAGGER_DIR)/stagger_case.log
	@grep -q "^stagger: FAIL .* step G1 to G2" $(STAGGER_DIR)/stagger_case.log
	@echo "stagger fails the layout with group 2's select stuck"

# FOUR-STATE RESET SIMULATION
XPROP_DIR = $(CHECK_DIR)/xprop
XPROP_CASE_DIR = $(CHECK_DIR)/xprop_case

define xprop_files
	$(call netlist_copy,$(1),$(2))
	printf '%s\n' $(FLOW)/sim/cells.v $(1)/extra_cells.v $(1)/netlist.v $(SRAM_MODELS) scripts/xprop_tb.sv > $(1)/files.f
endef
xprop_run = $(CHECK_SIM_CMD) -f $(1)/files.f --top xprop_tb > $(1)/xprop.log 2>&1

check-xprop: $(CHECK_NETLIST) $(FLOW)/sim/cells.v scripts/xprop_tb.sv scripts/netlist_sim_prep.py $(SRAM_MODELS)
	$(call xprop_files,$(XPROP_DIR))
	$(call xprop_run,$(XPROP_DIR)) || (grep "^xprop:" $(XPROP_DIR)/xprop.log || tail -20 $(XPROP_DIR)/xprop.log; exit 1)
	@grep "^xprop:" $(XPROP_DIR)/xprop.log

# The netlist whose ahb_hresp flop has lost its reset must fail.
check-xprop-case: $(CHECK_NETLIST) $(FLOW)/sim/cells.v scripts/xprop_tb.sv scripts/netlist_sim_prep.py $(SRAM_MODELS) tests/cases/xprop_reset_cut.txt
	$(call xprop_files,$(XPROP_CASE_DIR),--hold-output tests/cases/xprop_reset_cut.txt)
	! $(call xprop_run,$(XPROP_CASE_DIR))
	@grep "^xprop:" $(XPROP_CASE_DIR)/xprop.log
	@grep -q "^xprop: FAIL $$(cat tests/cases/xprop_reset_cut.txt) is" $(XPROP_CASE_DIR)/xprop.log
	@echo "xprop fails the netlist with the cut reset"

# MBIST THROUGH THE TAP
MBIST_DIR = $(CHECK_DIR)/mbist
MBIST_CASE_DIR = $(CHECK_DIR)/mbist_case

# $(1) folder, $(2) SRAM models
define mbist_files
	$(call netlist_copy,$(1))
	printf '%s\n' $(FLOW)/sim/cells.v $(1)/extra_cells.v $(1)/netlist.v $(2) scripts/mbist_tap_tb.sv > $(1)/files.f
	$(call netlist_header,$(CHECK_NETLIST),$(1)/mbist.log)
endef
mbist_run = $(CHECK_SIM_CMD) -f $(1)/files.f --top mbist_tap_tb >> $(1)/mbist.log 2>&1

check-mbist-netlist: $(CHECK_NETLIST) $(FLOW)/sim/cells.v scripts/mbist_tap_tb.sv scripts/netlist_sim_prep.py $(SRAM_MODELS)
	$(call mbist_files,$(MBIST_DIR),$(SRAM_MODELS))
	$(call mbist_run,$(MBIST_DIR)) || (grep "^netlist:\|^mbist:" $(MBIST_DIR)/mbist.log || tail -20 $(MBIST_DIR)/mbist.log; exit 1)
	@grep "^netlist:\|^mbist:" $(MBIST_DIR)/mbist.log

# A 256x64 model with a stuck bit must fail all four 256x64 macros.
check-mbist-netlist-case: $(CHECK_NETLIST) $(FLOW)/sim/cells.v scripts/mbist_tap_tb.sv scripts/netlist_sim_prep.py tests/cases/fakeram_256x64_stuck_bit.sv
	$(call mbist_files,$(MBIST_CASE_DIR),tests/cases/fakeram_256x64_stuck_bit.sv models/fakeram7_128x64.sv)
	! $(call mbist_run,$(MBIST_CASE_DIR))
	@grep "^mbist:" $(MBIST_CASE_DIR)/mbist.log
	@for macro in 0 1 2 3; do grep -q "^mbist: FAIL macro $$macro fails" $(MBIST_CASE_DIR)/mbist.log || { echo "mbist missed macro $$macro"; exit 1; }; done
	@echo "mbist fails the 256x64 model with the stuck bit"

# UTILIZATION, CLOCK INSERTION AND SKEW
CLOCK_TREE_DIR = $(CHECK_DIR)/clock_tree
.PHONY: check-clock-tree check-clock-tree-case

check-clock-tree: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/clock_tree.tcl $(CHECK_TCL) constraints/func.sdc
	@mkdir -p $(CLOCK_TREE_DIR)
	CHAINS=$(FLOW)/scan_chains.txt $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/clock_tree.log 2>&1 \
	    || (grep "^clock_tree" $(CLOCK_TREE_DIR)/clock_tree.log || tail -20 $(CLOCK_TREE_DIR)/clock_tree.log; exit 1)
	@grep "^clock_tree" $(CLOCK_TREE_DIR)/clock_tree.log

# One leaf buffer of group 0 made 100 ps slower must fail its skew.
check-clock-tree-case: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/clock_tree.tcl $(CHECK_TCL) tests/cases/clock_tree_slow_leaf.tcl
	@mkdir -p $(CLOCK_TREE_DIR)
	! CASE=tests/cases/clock_tree_slow_leaf.tcl CHAINS=$(FLOW)/scan_chains.txt $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/clock_tree_case.log 2>&1
	@grep "^clock_tree" $(CLOCK_TREE_DIR)/clock_tree_case.log
	@grep -q "^clock_tree: FAIL group G0 skew" $(CLOCK_TREE_DIR)/clock_tree_case.log
	@echo "clock_tree fails the layout with a slow leaf buffer in group 0"


# CLOCK SPREAD IN SHIFT
# Stands in for the port-register bound of sign-off's clocks check in shift,
# whose audit of the constraints does not finish there (signoff/pending).
# It reads the sequential libraries of the whole run, as query-cost does.
SHIFT_SPREAD_DIR = $(CHECK_DIR)/shift_spread
.PHONY: check-shift-spread check-shift-spread-case

check-shift-spread: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/shift_spread.tcl $(CHECK_TCL) constraints/shift.sdc constraints/budgets.tcl
	@mkdir -p $(SHIFT_SPREAD_DIR)
	@test -d $(QUERY_COST_LIBS) || { echo "shift_spread: FAIL no sign-off libraries in $(QUERY_COST_LIBS)"; exit 1; }
	SEQ_LIB_DIR=$(QUERY_COST_LIBS) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/shift_spread.tcl > $(SHIFT_SPREAD_DIR)/shift_spread.log 2>&1 \
	    || (grep "^shift_spread" $(SHIFT_SPREAD_DIR)/shift_spread.log || tail -20 $(SHIFT_SPREAD_DIR)/shift_spread.log; exit 1)
	@grep "^shift_spread" $(SHIFT_SPREAD_DIR)/shift_spread.log

# One group 0 flop whose clock net carries 1,000 fF more must fail.
check-shift-spread-case: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/shift_spread.tcl $(CHECK_TCL) tests/cases/shift_spread_slow_leaf.tcl
	@mkdir -p $(SHIFT_SPREAD_DIR)
	@test -d $(QUERY_COST_LIBS) || { echo "shift_spread: FAIL no sign-off libraries in $(QUERY_COST_LIBS)"; exit 1; }
	! CASE=tests/cases/shift_spread_slow_leaf.tcl SEQ_LIB_DIR=$(QUERY_COST_LIBS) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/shift_spread.tcl > $(SHIFT_SPREAD_DIR)/shift_spread_case.log 2>&1
	@grep "^shift_spread" $(SHIFT_SPREAD_DIR)/shift_spread_case.log
	@grep -q "^shift_spread: FAIL core_clk_g0: u_walker_pool\." $(SHIFT_SPREAD_DIR)/shift_spread_case.log
	@echo "shift_spread fails the layout with a slow leaf in group 0"

# COST OF A PATH SEARCH
# A measurement for planning sign-off runs, not a check: for each mode, the
# time to read its constraints, to time the design and to answer one
# clock-pair search and three port searches, with CRPR on and off, in one
# thread as sign-off's audit of the constraints runs (runs/15_audit_cost.rst).
# It reads the sequential libraries that a whole sign-off run writes, whose
# clock gates pass the clock when their enable is held at 1, as sign-off
# times them; QUERY_COST_RUN names that run's folder.
QUERY_COST_DIR = $(CHECK_DIR)/query_cost
QUERY_COST_RUN ?= $(SIGNOFF_OUT)/full
QUERY_COST_LIBS = $(QUERY_COST_RUN)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
QUERY_COST_MODES = func shift capture
.PHONY: query-cost $(addprefix query-cost-,$(QUERY_COST_MODES))

query-cost: $(addprefix query-cost-,$(QUERY_COST_MODES))
	@cat $(addprefix $(QUERY_COST_DIR)/,$(addsuffix .log,$(QUERY_COST_MODES))) | grep "^query_cost:"

$(addprefix query-cost-,$(QUERY_COST_MODES)): query-cost-%: $(CHECK_SPEF) $(MACRO_VIEWS) scripts/query_cost.tcl $(CHECK_TCL) constraints/%.sdc constraints/budgets.tcl
	@mkdir -p $(QUERY_COST_DIR)
	@test -d $(QUERY_COST_LIBS) || { echo "query_cost: no sign-off libraries in $(QUERY_COST_LIBS)"; exit 1; }
	MODE=$* SEQ_LIB_DIR=$(QUERY_COST_LIBS) $(CHECK_LAYOUT) $(CHECK_OPENROAD_CMD) scripts/query_cost.tcl > $(QUERY_COST_DIR)/$*.log 2>&1 \
	    || (grep "^query_cost" $(QUERY_COST_DIR)/$*.log || tail -20 $(QUERY_COST_DIR)/$*.log; exit 1)
	@grep "^query_cost: $* done" $(QUERY_COST_DIR)/$*.log > /dev/null

$(addprefix query-cost-,$(QUERY_COST_MODES)): CI_THREADS = 1
