# ----------------------------------------------------------------------------
# Makefile
# Build, flow and sign-off targets of Topi-OVL
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/topi_ovl.toml
SIGNOFF_CORES  ?= 8

.PHONY: all bench function ci-function early ci signoff clean

all: place

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Flow: synth, floorplan, place (targets in flow/flow.mk)
# ----------------------------------------------------------------------------

include flow/flow.mk

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

ci: ci-function
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff

# ----------------------------------------------------------------------------
# Project checks the sign-off tool does not make
# ----------------------------------------------------------------------------

.PHONY: power-ratio power-ratio-final

power-ratio: synth
	scripts/power_ratio.sh $(FLOW_RESULTS)/1_2_yosys.v

power-ratio-final:
	scripts/power_ratio.sh $(FLOW_RESULTS)/6_final.v
