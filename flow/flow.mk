# ----------------------------------------------------------------------------
# flow.mk
# Make targets for synthesis, floorplan and placement
# ----------------------------------------------------------------------------

FLOW_BUILD   := $(abspath build/flow)
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports/ihp-sg13g2/topi_ovl/base

# ABC hangs when TMPDIR is long, so it is pinned to /tmp
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES)

OPENROAD_SCRIPT = RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
                  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: synth floorplan place place-timing check-floorplan check-floorplan-fault layout-image clean-flow

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage logs to build/flow/STAGE.log and shows the tail if it fails
synth floorplan place:
	mkdir -p $(FLOW_BUILD)
	$(ORFS) $@ > $(FLOW_BUILD)/$@.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$@.log; exit 1; }

floorplan: synth
place: floorplan

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

place-timing: place
	for mode in func shift bist; do \
	  MODE=$$mode $(OPENROAD_SCRIPT) flow/mode_timing.tcl > $(FLOW_BUILD)/place_timing_$$mode.log 2>&1 || exit 1; \
	done

check-floorplan: place
	$(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1 || { cat $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	grep -h "^PASS\|^FAIL" $(FLOW_BUILD)/check_floorplan.log

# The check must refuse a database with one macro flipped and settings that let
# signals onto TopMetal1
check-floorplan-fault: place
	! FLOORPLAN_FAULT=flipped_macro $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_flipped.log 2>&1
	! FLOORPLAN_FAULT=signal_layer $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_layer.log 2>&1
	grep -h "^FAIL" $(FLOW_BUILD)/check_floorplan_flipped.log $(FLOW_BUILD)/check_floorplan_layer.log

layout-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(FLOW_BUILD)/topi_ovl_placed.png \
	  $(OPENROAD_SCRIPT) flow/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1
	convert $(FLOW_BUILD)/topi_ovl_placed.png -resize 800x -colors 64 runs/topi_ovl_placed.png

clean-flow:
	rm -rf $(FLOW_BUILD)
