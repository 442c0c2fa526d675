DESIGN    = kyle_rnc
THREADS   = 8
PYTHON    = $(or $(PYTHON_EXE),python3)       # with the klayout module

# RELEASE 1.4
# The router's result depends on its thread count, so the release layout is
# built at a fixed count, and its final DEF matches eco/release_1_4.sha256
# only at that count.
RELEASE_THREADS = 8
BUILD       = build/$(DESIGN)
# Another placement seed of the same plan goes to a build folder of its own,
# for example make PLACE_SEED=2 BUILD=build/seed2 route.
PLACE_SEED  = 1
export PLACE_SEED
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR = $(BUILD)
export THREADS
export RTL_FILES

include tools/flow.mk
# Parasitic extraction runs in OpenROAD, as in sign-off (flow/extract.tcl).
export EXTRACTOR = $(OPENROAD) -threads $(THREADS)
# Shift is timed after routing in a session of its own (flow/shift_timing.tcl).
export SHIFT_TIMER = $(PNR)

# SIMULATION
-include tools/sim.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: all frame_1_3 release_1_4 kit_views views synth floorplan scan spares global_place stitch place cts shift_hold global_route detail_route finish route rules rules_bad pin_order check_pin_order check_pin_order_bad check_abstract check_abstract_bad reserved_tracks closure_report closure_report_bad worst_paths worst_paths_bad clock_power clock_power_bad compare_timing compare_timing_bad check_views check_views_bad check_timing_models check_timing_models_bad clock_report check_clock check_clock_bad picture clock_picture scan_check scan_check_bad check_floorplan check_floorplan_bad check_spares check_spares_bad early signoff clean_flow
all: route

# CONTENT STAMPS
# A stage runs again when the text of its inputs changes, not their dates.
# Each stamp holds a hash of the files, their names and the stamp of the stage
# before, and is rewritten only when that hash changes. The stamp of global
# placement also holds PLACE_SEED where it is not 1, so that a build folder
# that changes seed places again (before, it kept the last seed's placement).
STAMPS = $(BUILD)/stamps
content_stamp = $(shell mkdir -p $(STAMPS); \
    new=$$( { echo '$(2) $(PDK_ROOT)$(if $(3), $(3))'; cat $(2); } | sha256sum | cut -d' ' -f1); \
    [ "$$new" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] || echo $$new > $(STAMPS)/$(1); \
    echo $(STAMPS)/$(1))

VIEWS_STAMP     := $(call content_stamp,views,flow/kit_views.tcl flow/settings.tcl)
SYNTH_STAMP     := $(call content_stamp,synth,$(VIEWS_STAMP) $(RTL_FILES) constraints/func.sdc $(TOOL_FILES))
FLOORPLAN_STAMP := $(call content_stamp,floorplan,$(SYNTH_STAMP) flow/floorplan.tcl flow/lib.tcl flow/rules/cell_padding.tcl flow/rules/reserved_tracks.tcl)
SCAN_STAMP      := $(call content_stamp,scan,$(FLOORPLAN_STAMP) flow/scan_swap.tcl)
SPARES_STAMP    := $(call content_stamp,spares,$(SCAN_STAMP) flow/spares.tcl)
GLOBAL_STAMP    := $(call content_stamp,global,$(SPARES_STAMP) flow/global_place.tcl,$(if $(filter-out 1,$(PLACE_SEED)),seed $(PLACE_SEED)))
STITCH_STAMP    := $(call content_stamp,stitch,$(GLOBAL_STAMP) flow/scan_stitch.tcl)
PLACE_STAMP     := $(call content_stamp,place,$(STITCH_STAMP) flow/place.tcl)
CTS_STAMP       := $(call content_stamp,cts,$(PLACE_STAMP) flow/cts.tcl)
SHIFT_STAMP     := $(call content_stamp,shift,$(CTS_STAMP) flow/shift_hold.tcl constraints/shift.sdc)
GROUTE_STAMP    := $(call content_stamp,groute,$(SHIFT_STAMP) flow/global_route.tcl)
ROUTE_STAMP     := $(call content_stamp,route,$(GROUTE_STAMP) flow/detail_route.tcl flow/clock_balance.tcl flow/rules/clock_layers.tcl flow/extract.tcl flow/shift_timing.tcl)
FINAL_STAMP     := $(call content_stamp,final,$(ROUTE_STAMP) flow/finish.tcl)
GDS_STAMP       := $(call content_stamp,gds,$(FINAL_STAMP) flow/merge_gds.py)
HANDOFF_STAMP   := $(call content_stamp,handoff,$(GDS_STAMP) flow/write_views.tcl flow/write_abstract.tcl scripts/pin_order.py scripts/reserved_tracks.tcl scripts/reserved_met4.tcl scripts/spare_table.py)

LOGS = $(BUILD)/logs

# RUN-TIME KIT VIEWS
VIEWS = $(BUILD)/kit/views.done
$(VIEWS): $(VIEWS_STAMP)
	@mkdir -p $(LOGS)
	tclsh flow/kit_views.tcl | tee $(LOGS)/views.log
	touch $@
kit_views: $(VIEWS)

# SYNTHESIS
$(BUILD)/synth.v: $(SYNTH_STAMP) | $(VIEWS)
	@ls $(RTL_FILES) > /dev/null
	@mkdir -p $(LOGS)
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log
synth: $(BUILD)/synth.v

# FLOORPLAN, POWER GRID AND RULES
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(FLOORPLAN_STAMP) | $(BUILD)/synth.v
	$(PNR) -log $(LOGS)/floorplan.log flow/floorplan.tcl
floorplan: $(BUILD)/floorplan.odb

# SCAN FLOP SWAP
$(BUILD)/scan.odb $(BUILD)/scan.def &: $(SCAN_STAMP) | $(BUILD)/floorplan.odb
	$(PNR) -log $(LOGS)/scan.log flow/scan_swap.tcl
scan: $(BUILD)/scan.odb

# SPARE CELLS
$(BUILD)/spares.odb $(BUILD)/spares.def &: $(SPARES_STAMP) | $(BUILD)/scan.odb
	$(PNR) -log $(LOGS)/spares.log flow/spares.tcl
spares: $(BUILD)/spares.odb

# GLOBAL PLACEMENT
$(BUILD)/global.odb $(BUILD)/global.def &: $(GLOBAL_STAMP) | $(BUILD)/spares.odb
	$(PNR) -log $(LOGS)/global_place.log flow/global_place.tcl
global_place: $(BUILD)/global.odb

# SCAN CHAINS
$(BUILD)/stitched.odb $(BUILD)/stitched.def &: $(STITCH_STAMP) | $(BUILD)/global.odb
	$(PNR) -log $(LOGS)/scan_stitch.log flow/scan_stitch.tcl
stitch: $(BUILD)/stitched.odb

# PLACEMENT AND REPAIR
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(PLACE_STAMP) | $(BUILD)/stitched.odb
	$(PNR) -log $(LOGS)/place.log flow/place.tcl
place: $(BUILD)/placed.odb

# CLOCK TREE AND REPAIR
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(CTS_STAMP) | $(BUILD)/placed.odb
	$(PNR) -log $(LOGS)/cts.log flow/cts.tcl
cts: $(BUILD)/cts.odb

# HOLD IN SHIFT MODE
$(BUILD)/shift_hold.odb $(BUILD)/shift_hold.def &: $(SHIFT_STAMP) | $(BUILD)/cts.odb
	$(PNR) -log $(LOGS)/shift_hold.log flow/shift_hold.tcl
shift_hold: $(BUILD)/shift_hold.odb

# GLOBAL ROUTE, REPAIR AND ANTENNAS
$(BUILD)/grouted.odb $(BUILD)/grouted.def &: $(GROUTE_STAMP) | $(BUILD)/shift_hold.odb
	$(PNR) -log $(LOGS)/global_route.log flow/global_route.tcl
global_route: $(BUILD)/grouted.odb

# DETAILED ROUTE
$(BUILD)/routed.odb $(BUILD)/routed.def &: $(ROUTE_STAMP) | $(BUILD)/grouted.odb
	$(PNR) -log $(LOGS)/detail_route.log flow/detail_route.tcl
detail_route: $(BUILD)/routed.odb

# FILL, FINAL DATABASE AND NETLIST
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(FINAL_STAMP) | $(BUILD)/routed.odb
	$(PNR) -log $(LOGS)/finish.log flow/finish.tcl
finish: $(BUILD)/final.odb


# GDS
$(BUILD)/final.gds: $(GDS_STAMP) | $(BUILD)/final.def
	$(PYTHON) flow/merge_gds.py $(BUILD)/final.def $(BUILD)/final.part.gds 2>&1 | tee $(LOGS)/merge_gds.log
	mv $(BUILD)/final.part.gds $@
route: $(BUILD)/final.gds

# RELEASE CHECK
# The final DEF of a build at RELEASE_THREADS against the released one.
release_1_4:
	$(MAKE) THREADS=$(RELEASE_THREADS) route
	cd $(BUILD) && sha256sum --check $(abspath eco/release_1_4.sha256)

# HAND-OFF VIEWS
# Timing views one corner a session, then the abstract with the netlist and
# the constraints of each mode.
VIEW_DIR = $(BUILD)/views
$(VIEW_DIR)/done: $(HANDOFF_STAMP) | $(BUILD)/final.gds
	@mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.sdc $(VIEW_DIR)/*.v $(VIEW_DIR)/*.lef
	for view in ss tt ff abstract netlist func shift; do \
	    VIEW=$$view $(PNR) -log $(LOGS)/views_$$view.log flow/write_views.tcl || exit 1; done
	cp $(BUILD)/final.gds $(BUILD)/final_ss.spef $(BUILD)/final_tt.spef $(BUILD)/final_ff.spef $(VIEW_DIR)/
	python3 scripts/pin_order.py $(BUILD)/final.def --table $(PIN_TABLE)
	$(OPENROAD) scripts/reserved_tracks.tcl > $(LOGS)/reserved_tracks.log
	cp $(BUILD)/reports/reserved_tracks.txt $(VIEW_DIR)/$(DESIGN)_reserved_tracks.txt
	python3 scripts/spare_table.py $(BUILD)/final.def $(VIEW_DIR)/$(DESIGN)_spares.txt
	ls -l $(VIEW_DIR)
	touch $@
views: $(VIEW_DIR)/done

# HAND-OFF VIEW CHECKS
# Each view read back on the final netlist: the parasitics of every corner,
# the constraints of every mode, the models and the supply pins. The bad case
# plants a renamed net, a missing pin, a sourced file and an open ground pin,
# and must fail on those alone.
check_views: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	tclsh scripts/check_views.tcl $(VIEW_DIR) $(BUILD)/check_views 2>&1 | tee $(LOGS)/check_views.log

check_views_bad: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	tclsh scripts/plant_view_faults.tcl views $(VIEW_DIR) $(BUILD)/views_bad
	@if tclsh scripts/check_views.tcl $(BUILD)/views_bad $(BUILD)/check_views_bad > $(LOGS)/check_views_bad.log 2>&1; then \
	    echo "check_views passed $(BUILD)/views_bad, which must fail"; exit 1; fi
	@$(call planted_only,$(LOGS)/check_views_bad.log,$(BUILD)/views_bad/faults.txt)
	@echo "check_views failed the planted views as expected"

# TIMING MODELS AGAINST FLAT TIMING
# Setup and hold at the sample and APB inputs, clock to output at the
# loudspeaker and APB outputs and the insertion of both clocks, from each
# corner's model and from the flat netlist with its SPEF, one corner a
# session. The table goes to $(BUILD)/timing_models/timing_models.rpt. The
# bad case shifts one setup table at ss and one insertion table at ff.
check_timing_models: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	LAYOUT_TIMER='$(PNR)' tclsh scripts/check_timing_models.tcl $(VIEW_DIR) $(BUILD)/timing_models 2>&1 | tee $(LOGS)/check_timing_models.log

check_timing_models_bad: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	tclsh scripts/plant_view_faults.tcl models $(VIEW_DIR) $(BUILD)/models_bad
	@if LAYOUT_TIMER='$(PNR)' tclsh scripts/check_timing_models.tcl $(BUILD)/models_bad $(BUILD)/timing_models_bad > $(LOGS)/check_timing_models_bad.log 2>&1; then \
	    echo "check_timing_models passed $(BUILD)/models_bad, which must fail"; exit 1; fi
	@$(call planted_only,$(LOGS)/check_timing_models_bad.log,$(BUILD)/models_bad/faults.txt)
	@echo "check_timing_models failed the planted models as expected"

# Every planted fault must fail, and nothing else.
planted_only = grep '^FAIL' $(1); \
    while read -r fault; do \
        grep -qF "FAIL $$fault:" $(1) || { echo "missing fault: $$fault"; exit 1; }; \
    done < $(2); \
    if grep '^FAIL' $(1) | grep -vF -f <(sed 's/.*/FAIL &:/' $(2)); then \
        echo "failures beyond the planted faults"; exit 1; fi

# CLOCK REPORT
# Latency and skew of each tree, SRAM clock pins against their capture
# registers and port registers against the mean arrival, on extracted wires.
clock_report: $(BUILD)/final.def
	STAGE=final $(PNR) -log $(LOGS)/clock_report.log scripts/clock_report.tcl

# CLOCK CHECK
# The tree's targets on the clock report: the core_clk mean and skew at ss,
# and the means of both clocks against 1.3's, to which the chip balanced the
# audio hub and the APB bridge. The bad case moves the skew and the apb_pclk
# mean at ss outside them, and must fail on those alone.
CLOCK_REPORT = $(BUILD)/reports/final_clocks.rpt
$(CLOCK_REPORT): $(BUILD)/final.def
	STAGE=final $(PNR) -log $(LOGS)/clock_report.log scripts/clock_report.tcl

check_clock: $(CLOCK_REPORT)
	python3 scripts/check_clock.py $(CLOCK_REPORT) 2>&1 | tee $(LOGS)/check_clock.log

check_clock_bad: $(CLOCK_REPORT)
	python3 scripts/plant_clock_faults.py $(CLOCK_REPORT) $(BUILD)/clock_bad
	@if python3 scripts/check_clock.py $(BUILD)/clock_bad/clocks.rpt > $(LOGS)/check_clock_bad.log 2>&1; then \
	    echo "check_clock passed $(BUILD)/clock_bad, which must fail"; exit 1; fi
	@$(call planted_only,$(LOGS)/check_clock_bad.log,$(BUILD)/clock_bad/faults.txt)
	@echo "check_clock failed the planted report as expected"

# CLOSURE REPORT
# Worst setup paths at ss and hold paths at ff by group, with each path's
# delay split up, and the slew at the SRAM inputs against the flow's limit,
# on extracted wires. One corner a session. CLOSURE_TIMER='$(OPENROAD)
# -threads $(THREADS)' times with the sign-off timer instead.
CLOSURE_TIMER = $(PNR)
closure_report: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	for corner in ss ff; do \
	    CORNER=$$corner $(CLOSURE_TIMER) -log $(LOGS)/closure_$$corner.log scripts/closure_report.tcl || exit 1; done

# The bad cases must fail: a build without parasitics, and a group table
# cut down to one group that the worst setup path does not belong to, which
# leaves that path in no group. The SRAM read rows come first in the table,
# so only an SRAM read path can match them.
CLOSURE_BAD = $(BUILD)/closure_bad
closure_report_bad: closure_report
	@rm -rf $(CLOSURE_BAD) && mkdir -p $(CLOSURE_BAD) $(LOGS)
	ln -s $(abspath $(BUILD)/kit) $(abspath $(BUILD)/final.def) $(CLOSURE_BAD)/
	@if BUILD_DIR=$(CLOSURE_BAD) CORNER=ss $(CLOSURE_TIMER) scripts/closure_report.tcl > $(LOGS)/closure_report_bad.log 2>&1; then \
	    echo "closure_report passed a build without parasitics, which must fail"; exit 1; fi
	@grep "^Error: missing $(CLOSURE_BAD)/final_ss.spef" $(LOGS)/closure_report_bad.log
	group=$$(sed -nE 's/^1 +(SRAM read|SRAM write|port|crossing|APB|output filter|lane MAC|front end) +.*/\1/p' $(BUILD)/reports/closure_ss.rpt); \
	    [ -n "$$group" ] || { echo "no group for path 1 in $(BUILD)/reports/closure_ss.rpt"; exit 1; }; \
	    kept=$$([ "$$group" = "SRAM read" ] && echo "SRAM write" || echo "SRAM read"); \
	    awk -v kept="$$kept" '/^set path_groups \{/ {inside = 1} \
	        inside && /^ +[{A-Za-z]/ && index($$0, "{" kept "}") != 5 {next} \
	        inside && /^\}/ {inside = 0} {print}' scripts/closure_report.tcl > $(CLOSURE_BAD)/closure_report.tcl; \
	    echo "path 1 is in $$group; group table cut to $$kept"
	@if CORNER=ss CLOSURE_REPORT=$(CLOSURE_BAD)/closure_ss.rpt $(CLOSURE_TIMER) $(CLOSURE_BAD)/closure_report.tcl \
	    >> $(LOGS)/closure_report_bad.log 2>&1; then \
	    echo "closure_report passed a group table without the worst path's group, which must fail"; exit 1; fi
	@grep -q "^FAIL path 1 .* is in no group" $(CLOSURE_BAD)/closure_ss.rpt || { echo "path 1 was not left out"; exit 1; }
	@echo "closure_report failed both bad cases as expected"

# WORST SETUP PATHS AND CLOCK DERATE
# The ten worst setup paths of core_clk at ss in func, each with its clock
# latencies as derated and at derate 1.0, the pin where launch and capture
# part, the derate charged below that pin and the CRPR credit. The target
# times the final layout as it stands and builds nothing, so that it can run
# on a build folder linked to a release.
worst_paths:
	@mkdir -p $(LOGS)
	$(PNR) -log $(LOGS)/worst_paths.log scripts/worst_paths.tcl

# A build folder with the layout and no parasitics must fail.
WORST_PATHS_BAD = $(BUILD)/worst_paths_bad
worst_paths_bad:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD) $(LOGS)
	ln -s $(abspath $(BUILD)/kit) $(abspath $(BUILD)/final.def) $(WORST_PATHS_BAD)/
	@if BUILD_DIR=$(WORST_PATHS_BAD) $(PNR) scripts/worst_paths.tcl > $(LOGS)/worst_paths_bad.log 2>&1; then \
	    echo "worst_paths passed a build without parasitics, which must fail"; exit 1; fi
	@grep "^Error: missing $(WORST_PATHS_BAD)/final_ss.spef" $(LOGS)/worst_paths_bad.log
	@echo "worst_paths failed the build without parasitics as expected"

# CLOCK POWER BREAKDOWN
# Sign-off's clock power at the workload (tt), by tree level, cell size and
# gate, with each gate's enabled share and the ungated registers that hold
# their value, from the power run of a whole sign-off (its instance table,
# clock group and activity) and the final layout. CLOCK_POWER_RUN may name
# another sign-off folder whose layout is the same. The bad case adds a
# clock cell that the layout lacks and must fail on it.
CLOCK_POWER_RUN = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CLOCK_POWER = python3 scripts/clock_power.py --activity $(CLOCK_POWER_RUN)/activity/activity.tcl \
    --def $(BUILD)/final.def --spef $(CLOCK_POWER_RUN)/parasitics/tt_025C_1v80.spef \
    --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
clock_power:
	@mkdir -p $(BUILD)/reports
	$(CLOCK_POWER) --power $(CLOCK_POWER_RUN)/power | tee $(BUILD)/reports/clock_power.rpt

clock_power_bad:
	@rm -rf $(BUILD)/clock_power_bad && mkdir -p $(BUILD)/clock_power_bad $(LOGS)
	cp $(CLOCK_POWER_RUN)/power/instances.tsv $(CLOCK_POWER_RUN)/power/clocks.log $(BUILD)/clock_power_bad/
	echo "GROUP clock no_such_clock_cell" >> $(BUILD)/clock_power_bad/clocks.log
	@if $(CLOCK_POWER) --power $(BUILD)/clock_power_bad > $(LOGS)/clock_power_bad.log 2>&1; then \
	    echo "clock_power passed a clock group with a cell that the layout lacks, which must fail"; exit 1; fi
	@grep "^FAIL 1 clock cells of the power run are not in the layout" $(LOGS)/clock_power_bad.log
	@echo "clock_power failed the planted clock cell as expected"

# FLOW TIMING AGAINST SIGN-OFF
# The closure reports' worst setup at ss and hold at ff must be within 20 ps
# of sign-off's func figures on the same final layout. The bad case shifts
# sign-off's setup figure by 30 ps and must fail on it alone.
SIGNOFF_REPORT = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json
COMPARE_TIMING = python3 scripts/compare_timing.py $(BUILD)/reports
compare_timing:
	@mkdir -p $(LOGS)
	$(COMPARE_TIMING) $(SIGNOFF_REPORT) --layout $(BUILD)/final.def 2>&1 | tee $(LOGS)/compare_timing.log

compare_timing_bad:
	@mkdir -p $(LOGS)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_ss_100C_1v60_ns"] += 0.030; \
	    json.dump(report, open(sys.argv[2], "w"), indent=1)' $(SIGNOFF_REPORT) $(BUILD)/signoff_shifted.json
	@if $(COMPARE_TIMING) $(BUILD)/signoff_shifted.json --layout $(BUILD)/final.def > $(LOGS)/compare_timing_bad.log 2>&1; then \
	    echo "compare_timing passed a sign-off report with setup shifted by 30 ps, which must fail"; exit 1; fi
	@cat $(LOGS)/compare_timing_bad.log
	@grep -q '^FAIL setup: ' $(LOGS)/compare_timing_bad.log || { echo "missing fault: setup"; exit 1; }
	@if grep '^FAIL' $(LOGS)/compare_timing_bad.log | grep -v '^FAIL setup: '; then echo "failures beyond the planted fault"; exit 1; fi
	@echo "compare_timing failed the shifted report as expected"

# PICTURE
picture: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl
	@ls -l $(BUILD)/final.png

# CLOCK TREE PICTURE
# The planned clock tree (trunk and branch nets, planned buffers, gates and
# tap roots) on the latest layout of the build. Selection needs the GUI, so
# OpenROAD runs with it, offscreen.
clock_picture: $(BUILD)/cts.def
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -log $(LOGS)/clock_picture.log flow/clock_picture.tcl
	@ls -l $(BUILD)/clock_tree.png

# SCAN CHAIN SIMULATION
# Shifts a random pattern through every chain of the final netlist. The bad
# case cuts one chain short by a flop and must fail.
scan_check: $(BUILD)/final.v
	@mkdir -p $(LOGS)
	python3 scripts/scan_check.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_check 2>&1 | tee $(LOGS)/scan_check.log

scan_check_bad: $(BUILD)/final.v
	@mkdir -p $(LOGS)
	@if python3 scripts/scan_check.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_check_bad \
	    --break-chain 3 > $(LOGS)/scan_check_bad.log 2>&1; then \
	    echo "scan_check passed a netlist with chain 3 cut short, which must fail"; exit 1; fi
	@grep -E 'SCD moved|^chain  3:|^SCAN' $(LOGS)/scan_check_bad.log
	@grep -qE '^chain  3: .* [1-9][0-9]* wrong' $(LOGS)/scan_check_bad.log || { echo "chain 3 did not fail"; exit 1; }
	@echo "scan_check failed the cut chain as expected"

# LAYOUT RULES
# Reserved met4 tracks, clock trunk layers and placement padding on the
# final layout.
rules: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	python3 scripts/check_rules.py $(BUILD)/final.def $(BUILD)/reports/rules.rpt 2>&1 | tee $(LOGS)/rules.log

# A copy of the final layout with one fault of each kind must fail, on
# exactly the faults planted.
rules_bad: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	python3 scripts/plant_rule_faults.py $(BUILD)/final.def $(BUILD)/rules_bad.def $(BUILD)/rules_bad.txt
	@if python3 scripts/check_rules.py $(BUILD)/rules_bad.def $(BUILD)/reports/rules_bad.rpt > $(LOGS)/rules_bad.log 2>&1; then \
	    echo "check_rules passed $(BUILD)/rules_bad.def, which must fail"; exit 1; fi
	@cat $(LOGS)/rules_bad.log
	@while IFS=$$'\t' read -r rule name; do \
	    grep "^FAIL $$rule:" $(LOGS)/rules_bad.log | grep -qF "$$name" || { echo "missing fault: $$rule $$name"; exit 1; }; \
	done < $(BUILD)/rules_bad.txt
	@echo "check_rules failed the planted copy as expected"

# SPARE CELLS
# Every spare of the insertion's table in the final layout, in its place,
# with its inputs on spare tie nets and its outputs open. SPARES_DEF may name
# a placed or routed DEF instead. The bad case, a copy with one spare
# removed, one moved and one output connected, must fail on exactly those.
SPARES_DEF = $(BUILD)/final.def
SPARES_TABLE = $(BUILD)/reports/spares.txt
check_spares: $(SPARES_DEF) $(VIEWS)
	@mkdir -p $(LOGS)
	python3 scripts/check_spares.py $(SPARES_DEF) $(SPARES_TABLE) --lef $(BUILD)/kit/*.lef 2>&1 | tee $(LOGS)/check_spares.log

check_spares_bad: $(SPARES_DEF) $(VIEWS)
	@mkdir -p $(LOGS)
	python3 scripts/plant_spare_faults.py $(SPARES_DEF) $(BUILD)/spares_bad.def $(BUILD)/spares_bad.txt --table $(SPARES_TABLE)
	@if python3 scripts/check_spares.py $(BUILD)/spares_bad.def $(SPARES_TABLE) --lef $(BUILD)/kit/*.lef > $(LOGS)/check_spares_bad.log 2>&1; then \
	    echo "check_spares passed $(BUILD)/spares_bad.def, which must fail"; exit 1; fi
	@$(call planted_only,$(LOGS)/check_spares_bad.log,$(BUILD)/spares_bad.txt)
	@echo "check_spares failed the planted copy as expected"

# PIN ORDER
# One row per signal pin of the final layout, numbered along each edge
# counter-clockwise from the south-west corner. The check holds the south
# edge to the audio hub's order and the APB, reset and scan pins to the west
# edge, against the ports of the RTL.
PIN_TABLE = $(VIEW_DIR)/$(DESIGN)_pins.txt
pin_order: $(BUILD)/final.def
	@mkdir -p $(VIEW_DIR)
	python3 scripts/pin_order.py $(BUILD)/final.def --table $(PIN_TABLE)

check_pin_order: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	python3 scripts/pin_order.py $(BUILD)/final.def --check 2>&1 | tee $(LOGS)/check_pin_order.log

# A copy of the final layout with two neighbouring south pins swapped must
# fail, on those two pins.
PIN_SWAP = 'smp_err1[3]' 'smp_err1[4]'
check_pin_order_bad: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	python3 scripts/plant_pin_faults.py $(BUILD)/final.def $(BUILD)/pin_order_bad.def --swap $(PIN_SWAP)
	@if python3 scripts/pin_order.py $(BUILD)/pin_order_bad.def --check > $(LOGS)/check_pin_order_bad.log 2>&1; then \
	    echo "the pin order check passed $(BUILD)/pin_order_bad.def, which must fail"; exit 1; fi
	@cat $(LOGS)/check_pin_order_bad.log
	@for pin in $(PIN_SWAP); do \
	    grep '^FAIL south order: position' $(LOGS)/check_pin_order_bad.log | grep -qF "holds $$pin," || { echo "missing fault: $$pin"; exit 1; }; done
	@echo "the pin order check failed the swapped pins as expected"

# ABSTRACT CHECK
# A top with the abstract placed must find every reserved met4 track free
# where the routed layout leaves it free, and the layout's met4 under the
# abstract's obstructions. The bloated abstract, kept by the views step,
# must fail.
CHECK_ABSTRACT = $(OPENROAD) scripts/check_abstract.tcl
check_abstract: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	CHECK_LEF=$(VIEW_DIR)/$(DESIGN).lef $(CHECK_ABSTRACT) 2>&1 | tee $(LOGS)/check_abstract.log

check_abstract_bad: $(VIEW_DIR)/done
	@mkdir -p $(LOGS)
	@if CHECK_LEF=$(BUILD)/$(DESIGN)_bloated.lef $(CHECK_ABSTRACT) > $(LOGS)/check_abstract_bad.log 2>&1; then \
	    echo "check_abstract passed $(BUILD)/$(DESIGN)_bloated.lef, which must fail"; exit 1; fi
	@grep -E '^(tracks checked|FAIL)' $(LOGS)/check_abstract_bad.log
	@grep -q '^FAIL free tracks' $(LOGS)/check_abstract_bad.log || { echo "missing fault: free tracks"; exit 1; }
	@echo "check_abstract failed the bloated abstract as expected"

# WHAT RELEASE 1.4 KEEPS FROM 1.3
# Sign-off's frozen check compares the ports, pins, pin order and outline with
# the frame of the 1.3 layout: its outline, rows, tracks, pins and SRAMs, cut
# from the 1.3 final DEF, whose SHA-256 is in eco/release_1_3.sha256. The
# frame is committed. To make it again, build release 1.3 from its release
# commit and give its build folder as RELEASE_1_3_BUILD.
RELEASE_1_3_BUILD = build/release_1_3
frame_1_3:
	python3 scripts/frame_def.py $(RELEASE_1_3_BUILD)/final.def eco/release_1_3_frame.def \
	    --macro sky130_sram_2kbyte_1rw1r_32x512_8 --expect-sha256 $$(cut -d' ' -f1 eco/release_1_3.sha256)

# RESERVED TRACKS REPORT
# Positions of the reserved met4 tracks and the stretches that the SRAM
# columns take, from the routed layout, for the integration notes.
reserved_tracks: $(BUILD)/final.def
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/reserved_tracks.tcl 2>&1 | tee $(LOGS)/reserved_tracks.log

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
PLACED_DEF = $(BUILD)/placed.def
check_floorplan: $(PLACED_DEF)
	@mkdir -p $(LOGS)
	CHECK_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN) 2>&1 | tee $(LOGS)/check_floorplan.log

# The bad case, a copy of the placed DEF with five faults planted, must fail,
# and on those faults.
BAD_CASE = $(BUILD)/floorplan_bad.def
check_floorplan_bad: $(PLACED_DEF) $(VIEWS)
	@mkdir -p $(LOGS)
	python3 scripts/plant_floorplan_faults.py $(PLACED_DEF) $(BAD_CASE) --lef $(BUILD)/kit/*.lef
	@if CHECK_DEF=$(BAD_CASE) $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed $(BAD_CASE), which must fail"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@for fault in 'orientation u_wgt3' 'south order' 'pin side apb_irq' 'halo u_pool2' 'scan chains'; do \
	    grep -q "^FAIL $$fault" $(LOGS)/check_floorplan_bad.log || { echo "missing fault: $$fault"; exit 1; }; done
	@echo "check_floorplan failed $(BAD_CASE) as expected"

# EARLY SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# SIGN-OFF
# A clean build to GDS, every sign-off check, then the project's own checks.
# The own checks run even when sign-off fails, and either failure fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS = check_floorplan check_floorplan_bad check_spares check_spares_bad rules rules_bad check_pin_order check_pin_order_bad scan_check scan_check_bad xprop xprop_bad clock_report check_clock check_clock_bad closure_report closure_report_bad compare_timing compare_timing_bad \
    check_abstract check_abstract_bad check_views check_views_bad check_timing_models check_timing_models_bad equiv equiv_bad
signoff:
	$(MAKE) clean_flow
	$(MAKE) THREADS=$(RELEASE_THREADS) route
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log; status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

clean_flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.gds $(BUILD)/*.spef $(BUILD)/*.png \
	    $(BUILD)/rules_bad.txt $(BUILD)/spares_bad.txt $(STAMPS) $(BUILD)/kit $(VIEW_DIR) $(BUILD)/scan_check $(BUILD)/scan_check_bad \
	    $(BUILD)/synth_stages $(BUILD)/equiv $(BUILD)/$(DESIGN)_bloated.lef $(CLOSURE_BAD) \
	    $(BUILD)/views_bad $(BUILD)/models_bad $(BUILD)/clock_bad $(BUILD)/signoff_shifted.json $(BUILD)/check_views $(BUILD)/check_views_bad $(BUILD)/timing_models $(BUILD)/timing_models_bad $(BUILD)/func_undriven_*.sdc \
	    $(BUILD)/reports

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh
