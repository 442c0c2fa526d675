DESIGN    = kyle_rnc
BUILD     = build/$(DESIGN)
THREADS   = 8
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR = $(BUILD)
export THREADS
export RTL_FILES

include tools/flow.mk

# SIMULATION
-include tools/sim.mk

.PHONY: all views synth floorplan scan place check_floorplan check_floorplan_bad early clean_flow
all: place check_floorplan

# CONTENT STAMPS
# A stage runs again when the text of its inputs changes, not their dates.
# Each stamp holds a hash of the files, their names and the stamp of the stage
# before, and is rewritten only when that hash changes.
STAMPS = $(BUILD)/stamps
content_stamp = $(shell mkdir -p $(STAMPS); \
    new=$$( { echo '$(2) $(PDK_ROOT)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
    [ "$$new" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] || echo $$new > $(STAMPS)/$(1); \
    echo $(STAMPS)/$(1))

VIEWS_STAMP     := $(call content_stamp,views,flow/kit_views.tcl flow/settings.tcl)
SYNTH_STAMP     := $(call content_stamp,synth,$(VIEWS_STAMP) $(RTL_FILES) constraints/func.sdc $(TOOL_FILES))
FLOORPLAN_STAMP := $(call content_stamp,floorplan,$(SYNTH_STAMP) flow/floorplan.tcl flow/lib.tcl)
SCAN_STAMP      := $(call content_stamp,scan,$(FLOORPLAN_STAMP) flow/scan_swap.tcl)
PLACE_STAMP     := $(call content_stamp,place,$(SCAN_STAMP) flow/place.tcl)

LOGS = $(BUILD)/logs

# RUN-TIME KIT VIEWS
VIEWS = $(BUILD)/kit/views.done
$(VIEWS): $(VIEWS_STAMP)
	@mkdir -p $(LOGS)
	tclsh flow/kit_views.tcl | tee $(LOGS)/views.log
	touch $@
views: $(VIEWS)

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

# PLACEMENT AND REPAIR
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(PLACE_STAMP) | $(BUILD)/scan.odb
	$(PNR) -log $(LOGS)/place.log flow/place.tcl
place: $(BUILD)/placed.odb

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
check_floorplan: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/placed.def $(CHECK_FLOORPLAN) 2>&1 | tee $(LOGS)/check_floorplan.log

# The bad case, a copy of the placed DEF with four faults planted, must fail,
# and on those faults.
BAD_CASE = $(BUILD)/floorplan_bad.def
check_floorplan_bad: $(BUILD)/placed.def $(VIEWS)
	@mkdir -p $(LOGS)
	python3 scripts/plant_floorplan_faults.py $(BUILD)/placed.def $(BAD_CASE) --lef $(BUILD)/kit/*.lef
	@if CHECK_DEF=$(BAD_CASE) $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed $(BAD_CASE), which must fail"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@for fault in 'orientation u_wgt3' 'south order' 'pin side apb_irq' 'halo u_pool2'; do \
	    grep -q "^FAIL $$fault" $(LOGS)/check_floorplan_bad.log || { echo "missing fault: $$fault"; exit 1; }; done
	@echo "check_floorplan failed $(BAD_CASE) as expected"

# EARLY SIGN-OFF
early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

clean_flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v $(STAMPS) $(BUILD)/kit

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh
