# ----------------------------------------------------------------------------
# Makefile
# Build, flow and sign-off targets of Topi-OVL
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/topi_ovl_2_0.toml
SIGNOFF_CORES  ?= 8

# Release 2.0 is the only release built from this RTL. Releases 1.0 and 1.1
# were built from the RTL before it and are made at commit 3e51e73.
RELEASE ?= 2.0
ifneq ($(RELEASE),2.0)
  $(error release $(RELEASE) is built at commit 3e51e73, with make signoff RELEASE=$(RELEASE))
endif
RELEASE_CONFIG   = signoff/topi_ovl_2_0.toml
RELEASE_VARIANT  = release_2_0
RELEASE_STAGE    = finish-2.0
RELEASE_CHAINS   = release_2_0
RELEASE_PLACE    = place-2.0
RELEASE_SETTINGS = flow/release_2_0

.PHONY: all bench function ci-function early ci signoff release clean

all: place

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Flow: synth, floorplan, place (targets in flow/flow.mk)
# ----------------------------------------------------------------------------

include flow/flow.mk

# The release's placement, which CI and the floorplan check take
PLACED_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/$(RELEASE_CHAINS)
PLACED_ODB     = $(PLACED_RESULTS)/3_place.odb
FINAL_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/$(RELEASE_VARIANT)

# Scan chain order, written by the scan stitching of the release's placement
SCAN_CHAIN_FILE = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/$(RELEASE_CHAINS)/scan_chains.txt

early:
	signoff run $(RELEASE_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

ci: ci-function
	$(MAKE) state-fill
	$(MAKE) $(RELEASE_PLACE)
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole level from RTL to GDS of the release, ECOs included, the sign-off
# command, the project's own checks and the hand-off views. The checks run
# beside the sign-off command, since both only read the final database.
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did. After a change that moves the main figures,
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which then has to be
# committed.
SIGNOFF_FLAGS ?=
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) $(RELEASE_STAGE) || status=1; \
	mkdir -p build; \
	signoff run $(RELEASE_CONFIG) --out build/signoff/topi_ovl -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat build/signoff_run.log; \
	$(MAKE) handoff || status=1; \
	minutes=$$(( ($$(date +%s) - start + 59) / 60 )); \
	echo "make signoff: $$minutes minutes, status $$status" | tee build/signoff_time.txt; \
	exit $$status

# The release bars on the release's database, which make signoff has built
# and passed, and then its hand-off views
release:
	signoff run $(RELEASE_CONFIG) --release --out build/signoff/release -j $(SIGNOFF_CORES)
	$(MAKE) handoff

clean:
	rm -rf build/flow build/signoff build/checks build/handoff build/power build/ir \
	  build/clock_tree build/clock_tree_shift \
	  build/clock_estimate build/clock_estimate_old \
	  build/scan_shift build/reset_x build/bist_netlist build/spare_check build/pin_compare \
	  build/antenna_strict build/antenna_strict_fault

# ----------------------------------------------------------------------------
# Project checks the sign-off tool does not make
# ----------------------------------------------------------------------------

FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
CHECKS = state-fill check-floorplan clock-tree clock-tree-shift power-ratio-final ir-maps scan-shift reset-x \
         bist-netlist port-buffers port-buffers-fault spare-check spare-check-fault clock-estimate \
         clock-estimate-old block-diodes block-diodes-fault antenna-strict-fault antenna-strict
CLOCK_ESTIMATE_TREE = $(FLOW_BUILD)/results/ihp-sg13g2/topi_ovl/release_2_0/4_cts.odb

.PHONY: checks $(CHECKS) power-ratio handoff handoff-views
.PHONY: clock-estimate clock-estimate-old

# Runs every check and lists each result in build/checks/summary.txt
checks:
	@mkdir -p build/checks; rm -f build/checks/summary.txt; status=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/checks/$$check.log 2>&1; then \
	    echo "PASS $$check" | tee -a build/checks/summary.txt; \
	  else \
	    echo "FAIL $$check (build/checks/$$check.log)" | tee -a build/checks/summary.txt; status=1; \
	  fi; \
	done; exit $$status

# RTL bench runs with random memories after BIST and at the video reset
state-fill:
	scripts/state_fill.sh

power-ratio: synth
	scripts/power_ratio.sh $(FLOW_RESULTS)/1_2_yosys.v

power-ratio-final: $(RELEASE_STAGE)
	SPEF=$(FINAL_RESULTS)/6_final.spef scripts/power_ratio.sh $(FINAL_NETLIST)

clock-tree: $(RELEASE_STAGE)
	scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb

# The same limits in shift, where the ring registers take clk_video
clock-tree-shift: $(RELEASE_STAGE)
	SDC=constraints/shift.sdc OUT=build/clock_tree_shift scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb

# The clock tree stage's placement estimate of clk_video against the routed
# and extracted tree of the release. Both databases are read as they stand,
# so the flow is not run. The estimate takes release 2.0's clock wire
# values, and clock-estimate-old must refuse release 1.x's.
CLOCK_ESTIMATE_SETTINGS ?= flow/release_2_0/parasitics.tcl
CLOCK_ESTIMATE_TREE     ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_ESTIMATE_ROUTED    = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef

clock-estimate:
	scripts/clock_estimate.sh $(CLOCK_ESTIMATE_SETTINGS) $(CLOCK_ESTIMATE_TREE) $(CLOCK_ESTIMATE_ROUTED)

# Steiner against routed length of every clock net, for tracing the estimate
.PHONY: clock-net-lengths
clock-net-lengths: $(RELEASE_STAGE)
	mkdir -p build
	LENGTH_DB=$(FINAL_RESULTS)/6_final.odb LENGTH_OUT=build/clock_net_lengths.tsv \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/clock_net_lengths.tcl

clock-estimate-old:
	mkdir -p build/clock_estimate_old
	! OUT=build/clock_estimate_old scripts/clock_estimate.sh flow/parasitics.tcl $(CLOCK_ESTIMATE_TREE) \
	  $(CLOCK_ESTIMATE_ROUTED) > build/clock_estimate_old/verdict.txt
	cat build/clock_estimate_old/verdict.txt
	grep -h "^CLOCK ESTIMATE FAIL: slow latest arrival" build/clock_estimate_old/verdict.txt

PYTHON_EXE ?= python3

# Reads the activity that power-ratio-final leaves in build/power
ir-maps: $(RELEASE_STAGE)
	scripts/ir_maps.sh $(FINAL_RESULTS)/6_final.odb

# The chain order is written by scan stitching
scan-shift: $(RELEASE_STAGE)
	SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) scripts/scan_shift.sh $(FINAL_NETLIST)

# Release 2.0 fixes a buffer beside every signal pin at the floorplan
.PHONY: port-buffers port-buffers-fault
PORT_BUFFER_DATABASES = ODB=$(FINAL_RESULTS)/6_final.odb FLOORPLAN_ODB=$(FINAL_RESULTS)/2_floorplan.odb

port-buffers: $(RELEASE_STAGE)
	$(PORT_BUFFER_DATABASES) openroad -no_init -no_splash -threads $(FLOW_CORES) -exit \
	  scripts/port_buffer_check.tcl

# The check must refuse one buffer moved 100 um from its pin, and one given
# a larger cell in its place
port-buffers-fault: $(RELEASE_STAGE)
	mkdir -p build/checks
	for fault in moved resized; do \
	  ! PORT_BUFFER_FAULT=$$fault $(PORT_BUFFER_DATABASES) openroad -no_init -no_splash -threads $(FLOW_CORES) \
	    -exit scripts/port_buffer_check.tcl > build/checks/port_buffers_$$fault.log 2>&1 || exit 1; \
	  grep -h "^PORT BUFFERS FAIL" build/checks/port_buffers_$$fault.log || exit 1; \
	done

reset-x: $(RELEASE_STAGE)
	scripts/reset_x.sh $(FINAL_NETLIST)

bist-netlist: $(RELEASE_STAGE)
	scripts/bist_netlist.sh $(FINAL_NETLIST)

# Spare cells of release 2.0: group kinds, reach from every cell, ties and
# open outputs, fixed placement
SPARE_ODB       = $(FINAL_RESULTS)/6_final.odb
SPARE_FAULT_DIR = build/spare_check
SPARE_OPEN_PIN  = spare_00_01_nand2_1/A

.PHONY: spare-check spare-check-fault
spare-check: $(RELEASE_STAGE)
	scripts/spare_check.sh $(SPARE_ODB)

# The check must refuse the database with one spare input left open, and
# with the group removed whose cells then lie farthest from any other group
spare-check-fault: $(RELEASE_STAGE)
	mkdir -p $(SPARE_FAULT_DIR)
	rm -f $(SPARE_FAULT_DIR)/open_input.odb $(SPARE_FAULT_DIR)/group_removed.odb
	ODB=$(SPARE_ODB) OUT=$(SPARE_FAULT_DIR)/open_input.odb PIN=$(SPARE_OPEN_PIN) \
	  openroad -no_init -no_splash -threads 2 -exit tests/cases/spare_open_input.tcl
	ODB=$(SPARE_ODB) OUT=$(SPARE_FAULT_DIR)/group_removed.odb \
	  openroad -no_init -no_splash -threads 2 -exit tests/cases/spare_group_removed.tcl
	! OUT=$(SPARE_FAULT_DIR) scripts/spare_check.sh $(SPARE_FAULT_DIR)/open_input.odb > $(SPARE_FAULT_DIR)/open_input.log
	! OUT=$(SPARE_FAULT_DIR) scripts/spare_check.sh $(SPARE_FAULT_DIR)/group_removed.odb > $(SPARE_FAULT_DIR)/group_removed.log
	grep -h "^FAIL spare ties" $(SPARE_FAULT_DIR)/open_input.log
	grep -h "^  $(SPARE_OPEN_PIN) is open$$" $(SPARE_FAULT_DIR)/open_input.log
	grep -h "^FAIL spare reach" $(SPARE_FAULT_DIR)/group_removed.log

# SRAM antenna diodes in the final database, within the flow's reach of
# their pins. The check must refuse the database with the diodes of one
# SRAM pin's net taken away.
BLOCK_DIODE_REACH = $(shell sed -n 's/^export BLOCK_DIODE_REACH_UM *= *//p' flow/release_2_0/route.mk)
BLOCK_DIODE_CHECK = RESULTS_DIR=$(FINAL_RESULTS) PROJECT_ROOT=$(CURDIR) BLOCK_DIODE_REACH_UM=$(BLOCK_DIODE_REACH) \
                    openroad -no_init -no_splash -threads 2 -exit scripts/block_diodes_check.tcl

.PHONY: block-diodes block-diodes-fault antenna-strict antenna-strict-fault
block-diodes: $(RELEASE_STAGE)
	$(BLOCK_DIODE_CHECK)

block-diodes-fault: $(RELEASE_STAGE)
	mkdir -p build/checks
	! BLOCK_DIODE_FAULT=1 $(BLOCK_DIODE_CHECK) > build/checks/block_diodes_removed.log 2>&1
	grep -h "^FAIL block-diodes" build/checks/block_diodes_removed.log

# The kit's antenna rules on the release's GDS, with the SRAMs' own metal
# and gates, and with a diode or driver protecting a net only from the layer
# that joins it. The check must refuse an SRAM input that carries a long
# wire, and pass it once a diode joins the wire.
ANTENNA_FAULT_DIR = build/antenna_strict_fault
antenna-strict: $(RELEASE_STAGE)
	scripts/antenna_strict.sh $(FINAL_RESULTS)/6_final.gds topi_ovl build/antenna_strict

antenna-strict-fault:
	mkdir -p $(ANTENNA_FAULT_DIR)
	for case in bare diode; do \
	  python3 tests/cases/antenna_fault_layout.py $(ANTENNA_FAULT_DIR)/$$case.gds $$case || exit 1; \
	done
	! scripts/antenna_strict.sh $(ANTENNA_FAULT_DIR)/bare.gds antenna_fault $(ANTENNA_FAULT_DIR)/bare
	grep -h "^  Ant.b_Metal2 " $(ANTENNA_FAULT_DIR)/bare/summary.txt
	scripts/antenna_strict.sh $(ANTENNA_FAULT_DIR)/diode.gds antenna_fault $(ANTENNA_FAULT_DIR)/diode

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty and SPEF at each corner, netlist, scan chain order and
# the constraints of every mode of the release, in build/handoff.
# handoff-views writes them from its final database as it stands, without
# running the flow.
HANDOFF_DIR     = $(abspath build/handoff)
HANDOFF_CORNERS = typ slow fast
HANDOFF_VIEWS   = topi_ovl.gds topi_ovl.lef topi_ovl.v topi_ovl_scan_chains.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),topi_ovl_$(corner).lib topi_ovl_$(corner).spef) \
                  func.sdc shift.sdc bist.sdc

# Release 2.0's LEF must keep release 1.1's pins
handoff: $(RELEASE_STAGE)
	$(MAKE) handoff-views
	$(MAKE) --no-print-directory lef-compare lef-compare-fault

handoff-views:
	mkdir -p $(HANDOFF_DIR)/logs
	cd $(HANDOFF_DIR) && rm -f $(HANDOFF_VIEWS) MANIFEST.txt
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) RESULTS_DIR=$(FINAL_RESULTS) \
	    openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/logs/handoff_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/handoff_$$corner.log; exit 1; }; \
	done
	grep -h "^PASS" $(HANDOFF_DIR)/logs/handoff_typ.log
	$(PYTHON_EXE) scripts/gds_fixed_dates.py $(FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/topi_ovl.gds
	cp $(SCAN_CHAIN_FILE) $(HANDOFF_DIR)/topi_ovl_scan_chains.txt
	cp constraints/func.sdc constraints/shift.sdc constraints/bist.sdc $(HANDOFF_DIR)/
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) sta -no_init -no_splash -threads $(FLOW_CORES) -exit \
	    scripts/handoff_compare.tcl > $(HANDOFF_DIR)/logs/compare_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Liberty against/,$$p' $(HANDOFF_DIR)/logs/compare_$$corner.log; \
	done; exit $$status
	$(MAKE) --no-print-directory handoff-views-fault
	RELEASE=$(RELEASE) scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# The comparison must refuse the fast corner's model read as the typical one
HANDOFF_FAULT_DIR = $(HANDOFF_DIR)/fault
.PHONY: handoff-views-fault
handoff-views-fault:
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	for view in topi_ovl.v topi_ovl_typ.spef func.sdc; do ln -s $(HANDOFF_DIR)/$$view $(HANDOFF_FAULT_DIR)/$$view; done
	ln -s $(HANDOFF_DIR)/topi_ovl_fast.lib $(HANDOFF_FAULT_DIR)/topi_ovl_typ.lib
	! CORNER=typ HANDOFF_DIR=$(HANDOFF_FAULT_DIR) sta -no_init -no_splash -threads $(FLOW_CORES) -exit \
	  scripts/handoff_compare.tcl > $(HANDOFF_DIR)/logs/compare_fault.log 2>&1
	grep -h "^FAIL handoff compare" $(HANDOFF_DIR)/logs/compare_fault.log

# The pins of release 1.1, which release 2.0 keeps: a DEF without standard
# cells for the frozen check, and the pins of the hand-off LEF. The LEF must
# be the one that handoff-views wrote for the same release.
PIN_REFERENCE   = signoff/topi_ovl_$(subst .,_,$(RELEASE))
LEF_REFERENCE   = signoff/topi_ovl_1_1_lef_pins.txt
PIN_COMPARE_DIR = build/pin_compare

.PHONY: pin-references lef-compare lef-compare-fault
pin-references:
	grep -qx "Topi-OVL hand-off views, release $(RELEASE)" $(HANDOFF_DIR)/MANIFEST.txt || \
	  { echo "pin-references: $(HANDOFF_DIR) holds no views of release $(RELEASE)"; exit 1; }
	RELEASE=$(RELEASE) PIN_VIEW_SOURCE=$(FINAL_RESULTS)/6_final.odb PIN_VIEW_DEF=$(PIN_REFERENCE)_pins.def \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/pin_view.tcl
	$(PYTHON_EXE) scripts/lef_compare.py --dump $(HANDOFF_DIR)/topi_ovl.lef $(PIN_REFERENCE)_lef_pins.txt \
	  "the hand-off LEF of release $(RELEASE)"

lef-compare:
	$(PYTHON_EXE) scripts/lef_compare.py $(LEF_REFERENCE) $(HANDOFF_DIR)/topi_ovl.lef

# The comparison must refuse the hand-off LEF with one pin moved by a track
lef-compare-fault:
	mkdir -p $(PIN_COMPARE_DIR)
	sed -f tests/cases/lef_moved_pin.sed $(HANDOFF_DIR)/topi_ovl.lef > $(PIN_COMPARE_DIR)/moved_pin.lef
	! $(PYTHON_EXE) scripts/lef_compare.py $(LEF_REFERENCE) $(PIN_COMPARE_DIR)/moved_pin.lef > $(PIN_COMPARE_DIR)/moved_pin.log
	grep -q "^  s_prev_tdata\[0\]: " $(PIN_COMPARE_DIR)/moved_pin.log
	cat $(PIN_COMPARE_DIR)/moved_pin.log
