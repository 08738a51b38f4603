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
