include tools/tools.mk

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/budgets.tcl
FLOW_SDC_FILES := constraints/flow.sdc $(SDC_FILES)

.PHONY: synth floorplan grid scan global detail place report picture macro-views check-layout check-layout-case bump-feeds FORCE
.PHONY: chains cts groute route final eco gds stage-reports scan-sim scan-sim-case check-chains check-chains-final check-chains-case
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/1_floorplan.odb
grid: $(FLOW)/2_grid.odb
scan: $(FLOW)/3_scan.odb
global: $(FLOW)/4_global.odb
detail: $(FLOW)/5_detail.odb
place: detail
report: $(FLOW)/reports/5_detail_func_timing.rpt $(FLOW)/reports/5_detail_capture_timing.rpt
picture: $(FLOW)/5_detail.png $(FLOW)/7_eco.png
macro-views: $(FLOW)/macros/fakeram_256x64.lib $(FLOW)/macros/fakeram7_128x64.lib
chains: $(FLOW)/5_1_chains.odb
cts: $(FLOW)/5_2_cts.odb
groute: $(FLOW)/5_3_groute.odb
route: $(FLOW)/5_4_route.odb
final: $(FLOW)/6_final.odb
eco: $(FLOW)/7_eco.odb
gds: $(FLOW)/7_eco.gds

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a change of content, not of time. Each
# make writes its own temporary file, so that two makes in one tree do not
# race on it.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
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
$(STAMPS)/chains: FORCE flow/settings.tcl flow/chains.tcl $(FLOW)/5_detail.odb
	$(stamp)
$(STAMPS)/cts: FORCE flow/settings.tcl flow/cts.tcl $(SDC_FILES) $(FLOW)/5_1_chains.odb
	$(stamp)
$(STAMPS)/groute: FORCE flow/settings.tcl flow/global_route.tcl $(SDC_FILES) constraints/capture.sdc $(FLOW)/5_2_cts.odb
	$(stamp)
$(STAMPS)/route: FORCE flow/settings.tcl flow/detail_route.tcl $(SDC_FILES) constraints/capture.sdc $(FLOW)/5_3_groute.odb
	$(stamp)
$(STAMPS)/final: FORCE flow/settings.tcl flow/final.tcl $(FLOW)/5_4_route.odb
	$(stamp)
$(STAMPS)/eco: FORCE flow/settings.tcl flow/eco.tcl $(SDC_FILES) constraints/capture.sdc constraints/shift.sdc $(FLOW)/6_final.odb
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

$(FLOW)/5_1_chains.odb: $(STAMPS)/chains
	$(PNR_CMD) flow/chains.tcl > $(LOGS)/5_1_chains.log 2>&1 || (tail -20 $(LOGS)/5_1_chains.log; exit 1)
	@grep "^chains:" $(LOGS)/5_1_chains.log

$(FLOW)/5_2_cts.odb: $(STAMPS)/cts
	$(PNR_CMD) flow/cts.tcl > $(LOGS)/5_2_cts.log 2>&1 || (tail -20 $(LOGS)/5_2_cts.log; exit 1)

$(FLOW)/5_3_groute.odb: $(STAMPS)/groute
	$(PNR_CMD) flow/global_route.tcl > $(LOGS)/5_3_groute.log 2>&1 || (tail -20 $(LOGS)/5_3_groute.log; exit 1)
	@grep "^antennas:" $(LOGS)/5_3_groute.log

$(FLOW)/5_4_route.odb: $(STAMPS)/route
	$(PNR_CMD) flow/detail_route.tcl > $(LOGS)/5_4_route.log 2>&1 || (tail -20 $(LOGS)/5_4_route.log; exit 1)
	@grep "^router violations:" $(LOGS)/5_4_route.log

$(FLOW)/6_final.odb: $(STAMPS)/final
	$(PNR_CMD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@grep "^router violations" $(LOGS)/6_final.log

$(FLOW)/7_eco.odb: $(STAMPS)/eco
	$(PNR_CMD) flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 || (tail -20 $(LOGS)/7_eco.log; exit 1)

# The DEF is written with the database, so the GDS follows the database.
$(FLOW)/7_eco.gds: $(FLOW)/7_eco.odb flow/gds_merge.py
	klayout -zz -rd def_file=$(FLOW)/7_eco.def -rd gds_file=$@ -r flow/gds_merge.py > $(LOGS)/7_eco_gds.log 2>&1 || (tail -20 $(LOGS)/7_eco_gds.log; exit 1)
	@grep "^gds:" $(LOGS)/7_eco_gds.log

# STAGE REPORTS
# Setup and hold at both corners in the functional mode, and the picture,
# after the clock tree and after routing.
stage-reports: $(FLOW)/5_2_cts.odb $(FLOW)/6_final.odb $(FLOW)/7_eco.odb
	for stage in 5_2_cts 6_final 7_eco; do \
	    STAGE=$$stage $(PNR_CMD) flow/timing_report.tcl > $(LOGS)/report_$$stage.log 2>&1 || { tail -20 $(LOGS)/report_$$stage.log; exit 1; }; \
	    sed -n "1,/^$$/p" $(FLOW)/reports/$${stage}_func_corners.rpt; \
	    STAGE=$$stage $(VIEW_CMD) flow/picture.tcl > $(LOGS)/picture_$$stage.log 2>&1 || { tail -20 $(LOGS)/picture_$$stage.log; exit 1; }; \
	done

$(FLOW)/reports/5_detail_%_timing.rpt: $(STAMPS)/report
	MODE=$* $(PNR_CMD) flow/report.tcl > $(LOGS)/report_$*.log 2>&1 || (tail -20 $(LOGS)/report_$*.log; exit 1)
	@sed -n "1,/^$$/p" $@

$(FLOW)/5_detail.png: $(FLOW)/5_detail.odb flow/picture.tcl
	$(VIEW_CMD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# The routed layout after the ECO; doc/layout.png is a copy of it.
$(FLOW)/7_eco.png: $(FLOW)/7_eco.def flow/picture.tcl
	STAGE=7_eco $(VIEW_CMD) flow/picture.tcl > $(LOGS)/picture_7_eco.log 2>&1 || (tail -20 $(LOGS)/picture_7_eco.log; exit 1)

# MACRO VIEWS FOR SIGN-OFF
$(FLOW)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_views.tcl
	@mkdir -p $(dir $@)
	tclsh flow/macro_views.tcl $< $@

# The power sources for signoff/zincite_itp.toml, after a change of outline.
bump-feeds:
	@for net in VDD VSS; do \
	    awk -v net=$$net 'BEGIN { printf "sources.%s = [", net } $$1 == net { printf "%s[\"M9\", %s, %s]", (n++ ? ", " : ""), $$2, $$3 } END { print "]" }' $(FLOW)/bump_feeds.txt; \
	done

# SCAN SHIFT SIMULATION
# The stitched netlist shifts a pattern through every chain. Cell models come
# from the kit's Liberty, the SRAM models from models/. SCAN_NETLIST picks an
# earlier netlist, such as the stitched one, before the final one exists.
CELL_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_SIM_FILES = models/fakeram_256x64.sv models/fakeram7_128x64.sv scripts/scan_shift_tb.sv

$(FLOW)/sim/cells.v: $(CELL_LIBS)
	@mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

SCAN_NETLIST ?= $(FLOW)/7_eco.v

# Each simulation log starts with the netlist that it ran, by path and checksum.
# $(1) netlist, $(2) log
netlist_header = printf 'netlist: %s sha256 %s\n' $(1) $$(sha256sum < $(1) | cut -d' ' -f1) > $(2)

$(FLOW)/7_eco.v: $(FLOW)/7_eco.odb

$(FLOW)/5_1_chains.v: $(FLOW)/5_1_chains.odb flow/netlist.tcl
	STAGE=5_1_chains $(PNR_CMD) flow/netlist.tcl > $(LOGS)/5_1_chains_netlist.log 2>&1 || (tail -20 $(LOGS)/5_1_chains_netlist.log; exit 1)

define scan_sim
	@mkdir -p $(1)
	python3 scripts/scan_sim_prep.py $(2) $(FLOW)/scan_chains.txt $(SCAN_NETLIST) $(FLOW)/sim/cells.v $(1)
	printf '%s\n' $(FLOW)/sim/cells.v $(1)/extra_cells.v $(1)/netlist.v $(SCAN_SIM_FILES) > $(1)/files.f
endef

scan-sim: $(SCAN_NETLIST) $(FLOW)/sim/cells.v scripts/scan_sim_prep.py $(SCAN_SIM_FILES)
	$(call scan_sim,$(FLOW)/sim)
	$(call netlist_header,$(SCAN_NETLIST),$(LOGS)/scan_sim.log)
	$(PINNED) $(SIM_CMD) -f $(FLOW)/sim/files.f -I $(FLOW)/sim --top scan_shift_tb >> $(LOGS)/scan_sim.log 2>&1 || (tail -20 $(LOGS)/scan_sim.log; exit 1)
	@grep "^netlist:\|^scan shift:" $(LOGS)/scan_sim.log

# A netlist with one scan link cut must fail on that chain.
scan-sim-case: $(SCAN_NETLIST) $(FLOW)/sim/cells.v scripts/scan_sim_prep.py $(SCAN_SIM_FILES)
	$(call scan_sim,$(FLOW)/sim_case,--cut tests/cases/scan_cut_link.txt)
	$(call netlist_header,$(SCAN_NETLIST),$(LOGS)/scan_sim_case.log)
	! $(PINNED) $(SIM_CMD) -f $(FLOW)/sim_case/files.f -I $(FLOW)/sim_case --top scan_shift_tb >> $(LOGS)/scan_sim_case.log 2>&1
	@grep -q "chain $$(cut -d' ' -f1 tests/cases/scan_cut_link.txt) does not shift" $(LOGS)/scan_sim_case.log
	@echo "scan shift simulation fails the cut chain"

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

# Chain checks on the stitched layout, and on a layout with planted faults.
check-chains: $(FLOW)/5_1_chains.odb
	DEF=$(FLOW)/5_1_chains.def $(OPENROAD_CMD) scripts/check_layout.tcl

# The same scan items on the final layout, after the hold repair has
# buffered the scan paths. The floorplan's items are skipped there: its
# utilization counts the filler, and the floorplan is judged above.
check-chains-final: $(FLOW)/7_eco.def
	@mkdir -p $(LOGS)
	DEF=$(FLOW)/7_eco.def ITEMS=scan/ $(OPENROAD_CMD) scripts/check_layout.tcl > $(LOGS)/check_chains_final.log 2>&1 \
	    || { grep "^FAIL\|passed," $(LOGS)/check_chains_final.log || tail -20 $(LOGS)/check_chains_final.log; exit 1; }
	@grep "^PASS\|passed," $(LOGS)/check_chains_final.log

check-chains-case:
	@mkdir -p $(LOGS)
	! DEF=tests/cases/bad_chains.def $(OPENROAD_CMD) scripts/check_layout.tcl > $(LOGS)/check_chains_case.log 2>&1
	@for item in scan/chain_walk scan/chain_balance scan/chain_cover scan/lockup scan/lockup_loads scan/group_order scan/chain_end; do \
	    grep -q "^FAIL $$item:" $(LOGS)/check_chains_case.log || { echo "check_layout missed $$item"; exit 1; }; \
	done
	@echo "check_layout fails the bad chains as planted"

FORCE:
