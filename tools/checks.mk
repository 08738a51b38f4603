# OWN CHECKS
# The simulator and OpenROAD as the project's own checks call them, on the
# landing CPUs. A netlist run takes about 5 GB, so they run one at a time.
ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

CHECK_SIM_CMD = taskset -c $(CI_CPUS) $(SIM_CMD) --threads $(CI_THREADS) --timescale 1ns/1ps
CHECK_OPENROAD_CMD = $(CI_PINNED) openroad -exit -no_init -threads $(CI_THREADS)

# Words that make the simulator write a SAIF of one scope, from a time in
# ps to the end of the run.
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start_ps}
sim_activity = $(subst {saif},$(1),$(subst {scope},$(2),$(subst {start_ps},$(3),$(SIM_ACTIVITY))))

endif
