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

endif

# FOUR-STATE SIMULATION
# Every testbench run in the simulator's four-state mode, where a control
# output that stays unknown after reset fails the bench's own checks.
FOUR_STATE := build/four_state

sim-four-state:
	@mkdir -p $(FOUR_STATE)
	python3 scripts/bench_files.py > $(FOUR_STATE)/files.f
	python3 scripts/bench_runs.py $(FOUR_STATE) $(SIM_CMD) -f $(FOUR_STATE)/files.f --top zincite_itp_tb --timescale 1ns/1ps
