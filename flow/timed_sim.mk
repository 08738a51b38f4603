ifndef STAMPS
include flow/flow.mk
endif

.PHONY: scan-sim-timed scan-sim-timed-case

# TIMED SHIFT SIMULATION
# The final netlist shifts a pattern through every chain with the delays of
# the routed layout at FF. The timer writes them as SDF from the shift
# constraints with propagated clocks, on parasitics extracted from the final
# DEF, and the cell models with specify blocks are generated from the same
# Liberty. scan_in changes with the rising edge at the core_clk port, as the
# tester drives it; TIMED_LAUNCH_PS moves it later.
TIMED := build/timed_sim
TIMED_CASE := $(TIMED)/case
TIMED_CPUS ?= 0-3
TIMED_THREADS ?= 4
TIMED_CORNER := FF
TIMED_LAUNCH_PS ?= 0
TIMED_NETLIST := $(FLOW)/7_eco.v
TIMED_DEF := $(FLOW)/7_eco.def
TIMED_SPEF := $(TIMED)/7_eco.spef
TIMED_SDF := $(TIMED)/7_eco_$(TIMED_CORNER).sdf
TIMED_LIBS = $(subst _SS_,_$(TIMED_CORNER)_,$(CELL_LIBS))
TIMED_MACRO_VIEWS = $(FLOW)/macros/fakeram_256x64.lib $(FLOW)/macros/fakeram7_128x64.lib
TIMED_FILES = models/fakeram_256x64.sv models/fakeram7_128x64.sv scripts/scan_timed_tb.sv
TIMED_OPENROAD = THREADS=$(TIMED_THREADS) taskset -c $(TIMED_CPUS) openroad -exit -no_init -threads $(TIMED_THREADS)

$(FLOW)/7_eco.def: $(FLOW)/7_eco.odb

$(TIMED_SPEF): $(TIMED_DEF) scripts/check_extract.tcl
	@mkdir -p $(TIMED)
	DEF=$(TIMED_DEF) SPEF=$@ $(TIMED_OPENROAD) scripts/check_extract.tcl > $(TIMED)/extract.log 2>&1 || (tail -20 $(TIMED)/extract.log; rm -f $@; exit 1)
	@grep "^extract:" $(TIMED)/extract.log

$(TIMED_SDF): $(TIMED_SPEF) $(TIMED_MACRO_VIEWS) scripts/write_sdf.tcl scripts/check_design.tcl flow/settings.tcl constraints/shift.sdc constraints/budgets.tcl
	CORNER=$(TIMED_CORNER) DEF=$(TIMED_DEF) SPEF=$(TIMED_SPEF) SDF=$@ $(TIMED_OPENROAD) scripts/write_sdf.tcl > $(TIMED)/sdf.log 2>&1 \
	    || (grep "^write_sdf:" $(TIMED)/sdf.log || tail -20 $(TIMED)/sdf.log; rm -f $@; exit 1)
	@grep "^write_sdf:" $(TIMED)/sdf.log

$(TIMED)/cells.v: $(TIMED_NETLIST) $(TIMED_LIBS) scripts/timed_cells.py
	@mkdir -p $(TIMED)
	python3 scripts/timed_cells.py $(TIMED_NETLIST) $@ $(TIMED_LIBS)

# $(1) run folder, $(2) netlist, $(3) log
define timed_prep
	@mkdir -p $(1)
	python3 scripts/scan_sim_prep.py $(FLOW)/scan_chains.txt $(2) $(TIMED)/cells.v $(1)
	printf '%s\n' $(TIMED)/cells.v $(1)/extra_cells.v $(1)/netlist.v $(TIMED_FILES) > $(1)/files.f
	$(call netlist_header,$(2),$(3))
	printf 'sdf: %s sha256 %s\n' $(TIMED_SDF) $$(sha256sum < $(TIMED_SDF) | cut -d' ' -f1) >> $(3)
endef

# $(1) run folder, $(2) log
timed_run = { start=$$(date +%s); \
	$(TIMED_SIM_CMD) -f $(1)/files.f -I $(1) --top scan_timed_tb +launch_ps=$(TIMED_LAUNCH_PS) \
	    $(call timed_sim_delays,$(TIMED_SDF),scan_timed_tb.dut,$(1)/violations.txt) >> $(2) 2>&1; \
	status=$$?; echo "run time: $$(($$(date +%s) - start)) s" >> $(2); test $$status -eq 0; }

TIMED_INPUTS = $(TIMED_NETLIST) $(TIMED_SDF) $(TIMED)/cells.v $(FLOW)/scan_chains.txt scripts/scan_sim_prep.py $(TIMED_FILES)
TIMED_TAG = $(if $(filter 0,$(TIMED_LAUNCH_PS)),,_launch_$(TIMED_LAUNCH_PS))
TIMED_RUN = $(TIMED)/run$(TIMED_TAG)
TIMED_LOG = $(TIMED)/scan_sim_timed$(TIMED_TAG).log
TIMED_CASE_LOG := $(TIMED)/scan_sim_timed_case.log

scan-sim-timed: $(TIMED_INPUTS)
	$(call timed_prep,$(TIMED_RUN),$(TIMED_NETLIST),$(TIMED_LOG))
	@$(call timed_run,$(TIMED_RUN),$(TIMED_LOG)) || \
	    { grep "^scan timed:\|^chain\|does not shift\|no delay from\|^run time:" $(TIMED_LOG); $(call timed_sim_summary,$(TIMED_LOG)); exit 1; }
	@$(call timed_sim_summary,$(TIMED_LOG))
	@grep "^netlist:\|^sdf:\|^scan timed:\|^run time:" $(TIMED_LOG)

# The lockup latch of the chain named in the case file is bypassed, so that
# chain must come out one cycle early.
scan-sim-timed-case: $(TIMED_INPUTS) scripts/lockup_bypass.py tests/cases/lockup_bypass.txt
	@mkdir -p $(TIMED_CASE)
	python3 scripts/lockup_bypass.py tests/cases/lockup_bypass.txt $(TIMED_NETLIST) $(TIMED_CASE)/bypassed.v
	$(call timed_prep,$(TIMED_CASE),$(TIMED_CASE)/bypassed.v,$(TIMED_CASE_LOG))
	@! $(call timed_run,$(TIMED_CASE),$(TIMED_CASE_LOG))
	@$(call timed_sim_summary,$(TIMED_CASE_LOG))
	@chain=$$(cut -d' ' -f1 tests/cases/lockup_bypass.txt); \
	grep "chain $$chain does not shift its pattern through: it comes out one cycle early" $(TIMED_CASE_LOG) \
	    || { echo "the timed simulation missed the bypassed lockup latch of chain $$chain"; exit 1; }
	@echo "the timed shift simulation fails the chain whose lockup latch is bypassed"
