ifndef STAMPS
include flow/flow.mk
endif

.PHONY: views views-check views-check-case

# HAND-OFF VIEWS
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture mbist
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/zincite_itp_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/zincite_itp_$(mode).sdc)
VIEW_FILES = $(VIEWS)/zincite_itp.gds $(VIEWS)/zincite_itp.lef $(VIEWS)/zincite_itp.v $(VIEWS)/zincite_itp.spef \
    $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/zincite_itp.chains
VIEW_RUN = VIEWS=$(VIEWS) $(PNR_CMD)

views: $(VIEW_FILES)
	@cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > MANIFEST.sha256
	@ls -l $(VIEW_FILES)

$(VIEWS)/zincite_itp.gds: $(FLOW)/7_eco.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/zincite_itp.v: $(FLOW)/7_eco.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/zincite_itp.lef $(VIEWS)/zincite_itp.spef &: $(FLOW)/7_eco.odb flow/views_layout.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) flow/views_layout.tcl > $(VIEWS)/layout.log 2>&1 || (tail -20 $(VIEWS)/layout.log; exit 1)
	@grep "^views:" $(VIEWS)/layout.log

# The timing models count from ports without a driving cell, which
# write_timing_model would otherwise add to every arc.
$(VIEWS)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	sed -e '/^set_driving_cell/d' -e 's|\[file join \[file dirname \[info script\]\] budgets.tcl\]|constraints/budgets.tcl|' $< > $@
	@! grep -q "set_driving_cell\|info script" $@ || (echo "$@ still drives its ports or sources by its own path"; rm $@; exit 1)
	@test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq $$(grep -c "^set_driving_cell" $<)

# One session a corner, so that no corner's clock-to-output leaks into another's.
$(VIEWS)/zincite_itp_%.lib: $(VIEWS)/zincite_itp.spef $(VIEWS)/func_model.sdc $(FLOW)/7_eco.odb flow/views_timing.tcl flow/settings.tcl constraints/budgets.tcl
	CORNER=$* $(VIEW_RUN) flow/views_timing.tcl > $(VIEWS)/timing_$*.log 2>&1 || (tail -20 $(VIEWS)/timing_$*.log; exit 1)
	@grep "^views:" $(VIEWS)/timing_$*.log

$(VIEWS)/zincite_itp_%.sdc: constraints/%.sdc $(VIEWS)/zincite_itp.spef $(FLOW)/7_eco.odb flow/views_sdc.tcl $(SDC_FILES)
	MODE=$* $(VIEW_RUN) flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/sdc_$*.log; exit 1)
	@grep "^views:" $(VIEWS)/sdc_$*.log

# SCAN CHAIN FILE
# Walked in the final layout, then held against the list written when the
# chains were stitched.
$(VIEWS)/zincite_itp.chains: $(FLOW)/7_eco.odb $(FLOW)/scan_chains.txt flow/views_chains.tcl scripts/chains_compare.py
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) flow/views_chains.tcl > $(VIEWS)/chains.log 2>&1 || (grep "^chains:" $(VIEWS)/chains.log || tail -20 $(VIEWS)/chains.log; rm -f $@; exit 1)
	@grep "^chains:" $(VIEWS)/chains.log
	python3 scripts/chains_compare.py $@ $(FLOW)/scan_chains.txt || (rm -f $@; exit 1)

# VIEW CHECKS
# Each view is opened in the tool that reads it at the top.
VIEW_CHECK := $(VIEWS)/check
VIEW_CHECK_SCRIPTS = scripts/views_ports.py scripts/views_check_lef.tcl scripts/views_check_lib.tcl scripts/views_check_netlist.tcl scripts/views_check_gds.py
VIEW_STA = $(PINNED) sta -no_splash -exit

$(VIEW_CHECK)/ports.txt: $(VIEWS)/zincite_itp.v scripts/views_ports.py
	@mkdir -p $(VIEW_CHECK)
	python3 scripts/views_ports.py $< zincite_itp $@ $(VIEW_CHECK)/wrapper.v

# $(1) LEF
check_lef = LEF=$(1) PORTS=$(VIEW_CHECK)/ports.txt $(OPENROAD_CMD) scripts/views_check_lef.tcl

views-check: $(VIEW_FILES) $(VIEW_CHECK)/ports.txt $(VIEW_CHECK_SCRIPTS)
	$(call check_lef,$(VIEWS)/zincite_itp.lef) > $(VIEW_CHECK)/lef.log 2>&1 || (grep "^views_check" $(VIEW_CHECK)/lef.log || tail -20 $(VIEW_CHECK)/lef.log; exit 1)
	@grep "^views_check" $(VIEW_CHECK)/lef.log
	for corner in $(VIEW_CORNERS); do \
	    LIB=$(VIEWS)/zincite_itp_$$corner.lib WRAPPER=$(VIEW_CHECK)/wrapper.v PORTS=$(VIEW_CHECK)/ports.txt \
	        $(VIEW_STA) scripts/views_check_lib.tcl > $(VIEW_CHECK)/lib_$$corner.log 2>&1; status=$$?; \
	    grep "^views_check" $(VIEW_CHECK)/lib_$$corner.log || tail -20 $(VIEW_CHECK)/lib_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEWS=$(VIEWS) MODE=$$mode $(VIEW_STA) scripts/views_check_netlist.tcl > $(VIEW_CHECK)/netlist_$$mode.log 2>&1; status=$$?; \
	    grep "^views_check" $(VIEW_CHECK)/netlist_$$mode.log || tail -20 $(VIEW_CHECK)/netlist_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done
	klayout -zz -rd gds=$(VIEWS)/zincite_itp.gds -rd lef=$(VIEWS)/zincite_itp.lef -r scripts/views_check_gds.py > $(VIEW_CHECK)/gds.log 2>&1 \
	    || (grep "^views_check" $(VIEW_CHECK)/gds.log || tail -20 $(VIEW_CHECK)/gds.log; exit 1)
	@grep "^views_check" $(VIEW_CHECK)/gds.log
	@echo "views_check: every view loads and holds what it must"

# A LEF without its power pins must fail, and so must a chain list with two
# flops swapped.
VIEW_CASE := $(VIEWS)/case

views-check-case: $(VIEWS)/zincite_itp.lef $(VIEWS)/zincite_itp.chains $(VIEW_CHECK)/ports.txt $(VIEW_CHECK_SCRIPTS) scripts/views_faults.py
	@mkdir -p $(VIEW_CASE)
	python3 scripts/views_faults.py lef-without-power $(VIEWS)/zincite_itp.lef $(VIEW_CASE)/no_power.lef
	! $(call check_lef,$(VIEW_CASE)/no_power.lef) > $(VIEW_CASE)/lef.log 2>&1
	@for net in VDD VSS; do grep -q "^views_check: FAIL lef no $$net pin" $(VIEW_CASE)/lef.log || { echo "views_check missed the lost $$net pin"; exit 1; }; done
	python3 scripts/views_faults.py chains-swapped $(FLOW)/scan_chains.txt $(VIEW_CASE)/swapped_chains.txt
	! python3 scripts/chains_compare.py $(VIEWS)/zincite_itp.chains $(VIEW_CASE)/swapped_chains.txt > $(VIEW_CASE)/chains.log 2>&1
	@grep -q "^chains_compare: FAIL chain 5 position 17:" $(VIEW_CASE)/chains.log || { cat $(VIEW_CASE)/chains.log; echo "chains_compare missed the swapped flops"; exit 1; }
	@grep "^views_check: FAIL\|^chains_compare: FAIL" $(VIEW_CASE)/lef.log $(VIEW_CASE)/chains.log
	@echo "views_check fails the LEF without power pins, and the chain check fails the swapped flops"
