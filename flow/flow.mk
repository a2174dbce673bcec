# ----------------------------------------------------------------------------
# flow.mk
# Make targets of the flow stages and their checks
# ----------------------------------------------------------------------------

FLOW_BUILD   := $(abspath build/flow)
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports/ihp-sg13g2/topi_ovl/base

# ABC hangs when TMPDIR is long, so it is pinned to /tmp
export TMPDIR := /tmp
export FLOW_BUILD
export ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES)

OPENROAD_SCRIPT = RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
                  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: synth floorplan place cts grt route eco finish
.PHONY: place-timing check-floorplan check-floorplan-fault layout-image clean-flow

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage runs its ORFS steps only when the content of its inputs or of an
# earlier stage has changed, and logs to build/flow/STAGE.log
STAGE = flow/stage.sh

# The stages below are release 1.0's flow, without release 2.0's settings.
# Release 2.0 takes their synthesis and reads their settings; on this RTL
# they build no release.

SYNTH_INPUTS     = flow/config.mk flow/stages/synth.mk flow/synth.tcl flow/topi_ovl.sdc \
                   $(sort $(wildcard rtl/*.sv))
FLOORPLAN_INPUTS = flow/stages/floorplan.mk flow/parasitics.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl \
                   flow/supply_pins.tcl flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl
PLACE_INPUTS     = flow/stages/place.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_repair.tcl flow/fastroute.tcl
CTS_INPUTS       = flow/stages/cts.mk flow/clock_gates.tcl flow/clock_trunk.tcl flow/ring_clock.tcl flow/cts_repair.tcl
GRT_INPUTS       = flow/stages/route.mk flow/fastroute.tcl flow/route_antennas.tcl
ROUTE_INPUTS     = flow/stages/route.mk
ECO_INPUTS       = flow/stages/eco.mk flow/eco_extract.tcl flow/eco.tcl
FINISH_INPUTS    = flow/stages/finish.mk flow/final_names.tcl

synth:
	$(STAGE) synth none "do-yosys-canonicalize do-yosys do-1_synth" $(SYNTH_INPUTS)

floorplan: synth
	$(STAGE) floorplan synth do-floorplan $(FLOORPLAN_INPUTS)

place: floorplan
	$(STAGE) place floorplan do-place $(PLACE_INPUTS)

cts: place
	$(STAGE) cts place do-cts $(CTS_INPUTS)

grt: cts
	$(STAGE) grt cts do-5_1_grt $(GRT_INPUTS)

route: grt
	$(STAGE) route grt "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" $(ROUTE_INPUTS)

# The ECO stage rewrites 5_route.odb from the filled routing of the route
# stage. Its settings reach the ORFS run through the environment, so that
# the earlier stages do not depend on them.
include flow/stages/eco.mk

eco: route
	STAGE_OUTPUT=$(FLOW_RESULTS)/5_route.odb $(STAGE) eco route "run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco" $(ECO_INPUTS)

finish: eco
	$(STAGE) finish eco "do-finish do-gds" $(FINISH_INPUTS)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

place-timing: place
	for mode in func shift bist; do \
	  MODE=$$mode $(OPENROAD_SCRIPT) flow/mode_timing.tcl > $(FLOW_BUILD)/place_timing_$$mode.log 2>&1 || exit 1; \
	done

# The release's placement, with its variant's settings over the stage files
CHECK_FLOORPLAN = RESULTS_DIR=$(PLACED_RESULTS) VARIANT_SETTINGS=$(RELEASE_SETTINGS) \
                  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

check-floorplan: $(RELEASE_PLACE)
	$(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1 || { cat $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	grep -h "^PASS\|^FAIL" $(FLOW_BUILD)/check_floorplan.log

# The check must refuse a database with one macro flipped, settings that let
# signals onto TopMetal1, and cells counted without the scan swap
check-floorplan-fault: $(RELEASE_PLACE)
	! FLOORPLAN_FAULT=flipped_macro $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_flipped.log 2>&1
	! FLOORPLAN_FAULT=signal_layer $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_layer.log 2>&1
	! FLOORPLAN_FAULT=no_scan $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_scan.log 2>&1
	grep -h "^FAIL" $(FLOW_BUILD)/check_floorplan_flipped.log $(FLOW_BUILD)/check_floorplan_layer.log \
	  $(FLOW_BUILD)/check_floorplan_scan.log

# The picture of the release's final layout, for the README and the run
# records, which take a copy of it
layout-image: $(RELEASE_STAGE)
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_FILE=$(FLOW_BUILD)/topi_ovl_routed_full.png \
	  RESULTS_DIR=$(FINAL_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1
	convert $(FLOW_BUILD)/topi_ovl_routed_full.png -resize 800x -colors 64 build/topi_ovl_routed.png

clean-flow:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# The synthesized netlist of release 1.0 placed and routed again in the flow
# variant release_2_0, with port buffers and spare cells fixed at the
# floorplan. Each stage reads release 1.0's inputs of the same stage and the
# variant's own settings, and none of release 1.0's stamps depends on them.
include flow/release_2_0/eco.mk

RELEASE_2_0_VARIANT = release_2_0
RELEASE_2_0_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/$(RELEASE_2_0_VARIANT)
RELEASE_2_0_ORFS    = DESIGN_CONFIG=$(abspath flow/config_2_0.mk) FLOW_VARIANT=$(RELEASE_2_0_VARIANT)
RELEASE_2_0_INPUTS  = flow/config.mk flow/config_2_0.mk flow/stages/synth.mk flow/stages/floorplan.mk \
                      flow/stages/place.mk flow/stages/cts.mk flow/stages/route.mk flow/stages/finish.mk \
                      flow/release_2_0/floorplan.mk flow/release_2_0/place.mk flow/release_2_0/cts.mk \
                      flow/release_2_0/route.mk

.PHONY: floorplan-2.0 place-2.0 cts-2.0 grt-2.0 route-2.0 eco-2.0 slew-2.0 finish-2.0

floorplan-2.0: synth
	mkdir -p $(RELEASE_2_0_RESULTS)
	for file in 1_synth.odb 1_synth.sdc; do \
	  cmp -s $(FLOW_RESULTS)/$$file $(RELEASE_2_0_RESULTS)/$$file || cp $(FLOW_RESULTS)/$$file $(RELEASE_2_0_RESULTS)/; \
	done
	$(STAGE) floorplan_2_0 synth "$(RELEASE_2_0_ORFS) do-floorplan" $(RELEASE_2_0_INPUTS) $(FLOORPLAN_INPUTS) \
	  flow/release_2_0/floorplan_cells.tcl flow/release_2_0/spare_kinds.tcl flow/release_2_0/parasitics.tcl

place-2.0: floorplan-2.0
	$(STAGE) place_2_0 floorplan_2_0 "$(RELEASE_2_0_ORFS) do-place" $(RELEASE_2_0_INPUTS) $(PLACE_INPUTS)

cts-2.0: place-2.0
	$(STAGE) cts_2_0 place_2_0 "$(RELEASE_2_0_ORFS) do-cts" $(RELEASE_2_0_INPUTS) $(CTS_INPUTS) \
	  flow/release_2_0/clock_tree.tcl

grt-2.0: cts-2.0
	$(STAGE) grt_2_0 cts_2_0 "$(RELEASE_2_0_ORFS) do-5_1_grt" $(RELEASE_2_0_INPUTS) $(GRT_INPUTS) \
	  flow/release_2_0/route_antennas.tcl flow/release_2_0/port_buffers_fixed.tcl flow/release_2_0/grt_diodes.tcl \
	  flow/block_diodes.tcl

route-2.0: grt-2.0
	$(STAGE) route_2_0 grt_2_0 "$(RELEASE_2_0_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(RELEASE_2_0_INPUTS) $(ROUTE_INPUTS)

# The ECO of release 1.0 with release 2.0's margins, and its rounds on the
# final routes
eco-2.0: route-2.0
	ECO_SETUP_MARGIN=$(RELEASE_2_0_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RELEASE_2_0_ECO_HOLD_MARGIN) \
	  ECO_SETUP_FLOOR=$(RELEASE_2_0_ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(RELEASE_2_0_ECO_HOLD_FLOOR) \
	  ECO_ROUNDS=$(RELEASE_2_0_ECO_ROUNDS) \
	  STAGE_OUTPUT=$(RELEASE_2_0_RESULTS)/5_route.odb $(STAGE) eco_2_0 route_2_0 \
	  "$(RELEASE_2_0_ORFS) run RUN_SCRIPT=$(abspath flow/release_2_0/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco" \
	  $(RELEASE_2_0_INPUTS) $(ECO_INPUTS) flow/release_2_0/eco.mk flow/release_2_0/eco.tcl \
	  flow/release_2_0/port_buffers_fixed.tcl flow/block_diodes.tcl

# Buffers on the nets that the ECO's final routes leave over their slew
# limit. The stage starts from a copy of the ECO's result, taken again
# whenever the ECO has run again, because it rewrites 5_route.odb.
slew-2.0: eco-2.0
	cmp -s $(FLOW_BUILD)/stamps/eco_2_0.sha $(RELEASE_2_0_RESULTS)/5_4_eco.sha || \
	  { cp $(RELEASE_2_0_RESULTS)/5_route.odb $(RELEASE_2_0_RESULTS)/5_4_eco.odb && \
	    cp $(FLOW_BUILD)/stamps/eco_2_0.sha $(RELEASE_2_0_RESULTS)/5_4_eco.sha; }
	STAGE_OUTPUT=$(RELEASE_2_0_RESULTS)/5_route.odb $(STAGE) slew_2_0 eco_2_0 \
	  "$(RELEASE_2_0_ORFS) run RUN_SCRIPT=$(abspath flow/release_2_0/eco_slew.tcl) RUN_LOG_NAME_STEM=5_5_slew" \
	  $(RELEASE_2_0_INPUTS) flow/stages/eco.mk flow/eco_extract.tcl flow/release_2_0/eco_slew.tcl \
	  flow/release_2_0/port_buffers_fixed.tcl flow/block_diodes.tcl

finish-2.0: slew-2.0
	STAGE_OUTPUT=$(RELEASE_2_0_RESULTS)/6_final.gds $(STAGE) finish_2_0 slew_2_0 \
	  "$(RELEASE_2_0_ORFS) do-finish do-gds" $(RELEASE_2_0_INPUTS) $(FINISH_INPUTS)
