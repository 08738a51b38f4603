include tools/tools.mk

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/budgets.tcl
FLOW_SDC_FILES := constraints/flow.sdc $(SDC_FILES)

.PHONY: synth floorplan grid scan global detail place report picture macro-views check-layout check-layout-case bump-feeds FORCE
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/1_floorplan.odb
grid: $(FLOW)/2_grid.odb
scan: $(FLOW)/3_scan.odb
global: $(FLOW)/4_global.odb
detail: $(FLOW)/5_detail.odb
place: detail
report: $(FLOW)/reports/5_detail_func_timing.rpt $(FLOW)/reports/5_detail_capture_timing.rpt
picture: $(FLOW)/5_detail.png
macro-views: $(FLOW)/macros/fakeram_256x64.lib $(FLOW)/macros/fakeram7_128x64.lib

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a change of content, not of time.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE tools/synth.tcl $(RTL_FILES) $(SDC_FILES) design.json
	$(stamp)
$(STAMPS)/floorplan: FORCE flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW)/synth.v
	$(stamp)
$(STAMPS)/grid: FORCE flow/settings.tcl flow/grid.tcl $(FLOW)/1_floorplan.odb
	$(stamp)
$(STAMPS)/scan: FORCE flow/settings.tcl flow/scan.tcl $(FLOW)/2_grid.odb
	$(stamp)
$(STAMPS)/global: FORCE flow/settings.tcl flow/global.tcl flow/pins.tcl $(FLOW_SDC_FILES) $(FLOW)/3_scan.odb
	$(stamp)
$(STAMPS)/detail: FORCE flow/settings.tcl flow/detail.tcl $(FLOW_SDC_FILES) $(FLOW)/4_global.odb
	$(stamp)
$(STAMPS)/report: FORCE flow/settings.tcl flow/report.tcl $(SDC_FILES) constraints/capture.sdc $(FLOW)/5_detail.odb
	$(stamp)

# STAGES
$(FLOW)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH_CMD) $@ $(FLOW)/reports $(RTL_FILES) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep FLOW-040 $(LOGS)/synth.log

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(PNR_CMD) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || (tail -20 $(LOGS)/1_floorplan.log; exit 1)
	@grep "^outline" $(LOGS)/1_floorplan.log

$(FLOW)/2_grid.odb: $(STAMPS)/grid
	$(PNR_CMD) flow/grid.tcl > $(LOGS)/2_grid.log 2>&1 || (tail -20 $(LOGS)/2_grid.log; exit 1)

$(FLOW)/3_scan.odb: $(STAMPS)/scan
	$(PNR_CMD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || (tail -20 $(LOGS)/3_scan.log; exit 1)
	@grep "^scan:" $(LOGS)/3_scan.log

$(FLOW)/4_global.odb: $(STAMPS)/global
	$(PNR_CMD) flow/global.tcl > $(LOGS)/4_global.log 2>&1 || (tail -20 $(LOGS)/4_global.log; exit 1)

$(FLOW)/5_detail.odb: $(STAMPS)/detail
	$(PNR_CMD) flow/detail.tcl > $(LOGS)/5_detail.log 2>&1 || (tail -20 $(LOGS)/5_detail.log; exit 1)

$(FLOW)/reports/5_detail_%_timing.rpt: $(STAMPS)/report
	MODE=$* $(PNR_CMD) flow/report.tcl > $(LOGS)/report_$*.log 2>&1 || (tail -20 $(LOGS)/report_$*.log; exit 1)
	@sed -n "1,/^$$/p" $@

$(FLOW)/5_detail.png: $(FLOW)/5_detail.odb flow/picture.tcl
	$(VIEW_CMD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# MACRO VIEWS FOR SIGN-OFF
$(FLOW)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_views.tcl
	@mkdir -p $(dir $@)
	tclsh flow/macro_views.tcl $< $@

# The power sources for signoff/zincite_itp.toml, after a change of outline.
bump-feeds:
	@for net in VDD VSS; do \
	    awk -v net=$$net 'BEGIN { printf "sources.%s = [", net } $$1 == net { printf "%s[\"M9\", %s, %s]", (n++ ? ", " : ""), $$2, $$3 } END { print "]" }' $(FLOW)/bump_feeds.txt; \
	done

# LAYOUT CHECKS
check-layout: $(FLOW)/5_detail.odb
	DEF=$(FLOW)/5_detail.def $(OPENROAD_CMD) scripts/check_layout.tcl

# The bad floorplan must fail on each of its planted faults.
check-layout-case:
	@mkdir -p $(LOGS)
	! DEF=tests/cases/bad_floorplan.def $(OPENROAD_CMD) scripts/check_layout.tcl > $(LOGS)/check_layout_case.log 2>&1
	@for item in outline/utilization macros/orientation macros/pins_face_channel keepouts/channels keepouts/halo pins/sides routing/layers grid/bump_feeds scan/swapped scan/enable; do \
	    grep -q "^FAIL $$item:" $(LOGS)/check_layout_case.log || { echo "check_layout missed $$item"; exit 1; }; \
	done
	@echo "check_layout fails the bad floorplan as planted"

FORCE:
