include tools/tools.mk

CI := build/ci
GATE_LOG := $(CI)/ci_gate.log
GATE_LINES := grep -E "^(PASS|FAIL|NOTE) |^[0-9]+ passed"

.PHONY: ci-gate ci-gate-case equiv equiv-case

# GATE ON THE GLOBAL PLACEMENT
ci-gate: build/flow/4_global.odb
	@mkdir -p $(CI)
	@$(CI_PNR_CMD) scripts/ci_gate.tcl > $(GATE_LOG) 2>&1; status=$$?; \
	    $(GATE_LINES) $(GATE_LOG); \
	    if [ $$status -ne 0 ]; then tail -3 $(GATE_LOG); echo "ci_gate failed, see $(GATE_LOG)"; exit 1; fi

# The bad constraints and the planted faults must each fail their items.
ci-gate-case: build/flow/4_global.odb
	@mkdir -p $(CI)
	! SDC=tests/cases/ci_gate_bad.sdc $(CI_PNR_CMD) scripts/ci_gate.tcl > $(CI)/ci_gate_sdc_case.log 2>&1
	! FAULTS=tests/cases/ci_gate_faults.tcl $(CI_PNR_CMD) scripts/ci_gate.tcl > $(CI)/ci_gate_fault_case.log 2>&1
	@for item in sdc/no_match endpoints/unconstrained; do \
	    grep -q "^FAIL $$item:" $(CI)/ci_gate_sdc_case.log || { echo "ci_gate missed $$item"; exit 1; }; \
	done
	@for item in macros/placed macros/core macros/overlap macros/grid macros/orientation supply/pins; do \
	    grep -q "^FAIL $$item:" $(CI)/ci_gate_fault_case.log || { echo "ci_gate missed $$item"; exit 1; }; \
	done
	@grep -q "^FAIL macros/grid: .*manufacturing grid" $(CI)/ci_gate_fault_case.log || { echo "ci_gate missed the manufacturing grid"; exit 1; }
	@echo "ci_gate fails the bad constraints and the planted faults"

# EQUIVALENCE
equiv: equiv-run

# Takes about six minutes, so it stays out of the landing checks.
equiv-case: equiv-case-run
