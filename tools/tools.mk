# TOOL COMMANDS
# Every job runs on a fixed set of CPUs with a fixed thread count, so that
# a rerun gives the same result.
ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
CPUS ?= 7-14
export THREADS
PINNED := taskset -c $(CPUS)

SYNTH_CMD = $(PINNED) gatesyn tools/synth.tcl
PNR_CMD = $(PINNED) laypnr -exit
SIM_CMD = poppy sim
EQUIV_CMD = eqcheck --config
OPENROAD_CMD = $(PINNED) openroad -exit -no_init
VIEW_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD)

# LANDING CHECKS
# These run on CPUs 0-3 with four threads, beside layout runs on the others.
CI_CPUS ?= 0-3
CI_THREADS ?= 4
CI_PINNED = THREADS=$(CI_THREADS) taskset -c $(CI_CPUS)
CI_PNR_CMD = $(CI_PINNED) laypnr -exit

# EQUIVALENCE
# The placed netlist against the RTL, guided by the stages of synthesis.
EQUIV_DIR ?= build/ci/equiv
EQUIV_CASE_DIR ?= build/ci/equiv_case

.PHONY: equiv-run equiv-case-run
equiv-run: build/flow/4_global.odb
	$(CI_PINNED) tools/equiv.sh build/flow/4_global.odb build/flow/synth_stages $(EQUIV_DIR)

equiv-case-run: build/flow/4_global.odb
	! FAULTS=tests/cases/equiv_fault.tcl $(CI_PINNED) tools/equiv.sh build/flow/4_global.odb build/flow/synth_stages $(EQUIV_CASE_DIR)
	@grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_CASE_DIR)/eqcheck.out || { echo "the proof missed the inverted buffer"; exit 1; }
	@echo "the proof fails the netlist with the inverted buffer"


# FOUR-STATE SIMULATION
# Every testbench run in the simulator's four-state mode, where a control
# output that stays unknown after reset fails the bench's own checks.
FOUR_STATE := build/four_state

sim-four-state:
	@mkdir -p $(FOUR_STATE)
	python3 scripts/bench_files.py > $(FOUR_STATE)/files.f
	python3 scripts/bench_runs.py $(FOUR_STATE) $(SIM_CMD) -f $(FOUR_STATE)/files.f --top zincite_itp_tb --timescale 1ns/1ps

# TIMED SIMULATION
# The simulator with delays from an SDF file, read into one scope with the
# first value of each triple, which at FF is the fastest. Wires into the
# scope's own ports take their delays too. A failed timing check makes its
# cell's output unknown, and every failure goes to a report.
TIMED_SIM_CMD = taskset -c $(TIMED_CPUS) $(SIM_CMD) --threads $(TIMED_THREADS) --timescale 1ps/1ps
# $(1) SDF, $(2) scope, $(3) report of failed checks
timed_sim_delays = -sdf min:$(2)=$(1) -sdf_port_wires -tchk_xgen -tchk_report $(3)
# The annotation summary of a run, which must show every cell of the SDF
# matched and no line left unread.
# $(1) log
timed_sim_summary = grep "^\[sdf\]\|^\[tchk\]\|entries were not applied" $(1) \
    && grep -Eq "^\[sdf\].* cells ([0-9]+)/\1 matched.* parse errors 0;" $(1) \
    || { echo "timed simulation: the SDF was not read in full"; exit 1; }

endif
