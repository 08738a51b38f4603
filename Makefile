include flow/flow.mk
include flow/ci.mk
include flow/checks.mk
include flow/views.mk
include flow/timed_sim.mk

SIGNOFF := signoff run signoff/zincite_itp.toml
SIGNOFF_OUT := build/signoff
SIM := build/sim

.PHONY: all sim bench mutants early vt vt-case vt-final docs ci ci-function ci-layout ci-layout-checks signoff

.DEFAULT_GOAL := all

all: place

# SIMULATION
# The testbench's runs in Verilator, as sign-off builds them.
sim:
	@mkdir -p $(SIM)
	python3 scripts/bench_files.py > $(SIM)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top zincite_itp_tb \
	    -f $(SIM)/files.f -j $(THREADS) --Mdir $(SIM)/obj --timescale 1ns/1ps > $(SIM)/build.log 2>&1 \
	    || (tail -20 $(SIM)/build.log; exit 1)
	python3 scripts/bench_runs.py $(SIM)

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench -j $(THREADS)

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants -j 6

# The early run takes the stitched placement, so that shift mode has its scan
# paths inside every group clock.
$(FLOW)/5_1_chains.def: $(FLOW)/5_1_chains.odb

early: $(FLOW)/5_1_chains.def macro-views
	$(SIGNOFF) --early $(FLOW)/5_1_chains.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# SLVT SHARE
vt: $(FLOW)/synth.v
	python3 scripts/vt_share.py $(FLOW)/synth.v

vt-case:
	! python3 scripts/vt_share.py tests/cases/vt_share_over.v > /dev/null
	@echo "vt_share fails the netlist over the limit, as it must"

# DOCUMENTS
docs:
	@mkdir -p build/doc
	for file in doc/*.rst runs/*.rst README.rst tools/README.rst; do \
	    python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done

# LANDING CHECKS
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: bench
	$(MAKE) mutants

# The early run's constraint audit is the longest step, so it starts as soon
# as the global placement exists, beside the checks that need nothing later.
ci-layout: vt-case check-layout-case check-chains-case docs
	$(MAKE) global
	$(MAKE) -j2 early ci-layout-checks

ci-layout-checks:
	$(MAKE) vt ci-gate ci-gate-case equiv check-layout

# WHOLE SIGN-OFF
# Every stage to the GDS, the whole sign-off run alone at a pinned job
# count, then every project script on the final layout and the hand-off
# views. Each part runs even when an earlier one fails, and the target
# fails when any of them did. Eight jobs let the four modes' audits of the
# constraints run at once, each in one thread, so that the run ends within
# the audits' time-out (runs/15_audit_cost.rst).
SIGNOFF_JOBS ?= 8
PROJECT_CHECKS := vt-final check-chains check-chains-final scan-sim sim-four-state check-xprop check-mbist-netlist \
    check-idle-power check-shift-ir ir-maps check-stagger check-clock-tree check-shift-spread scan-sim-timed views-check

vt-final: $(FLOW)/7_eco.v
	python3 scripts/vt_share.py $(FLOW)/7_eco.v

signoff:
	$(MAKE) gds macro-views
	@status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/full || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
