# ----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings for topi_ovl
# ----------------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR     := $(PROJECT_ROOT)/flow

export DESIGN_NAME = topi_ovl
export PLATFORM    = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Only synthesis reads this list, to keep the SRAMs as black boxes
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, and the flow repairs slow and fast
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/topi_pkg.sv \
                            $(filter-out %/topi_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = SEARCH_SHIFTS 27
export SDC_FILE           = $(FLOW_DIR)/topi_ovl.sdc

export SYNTH_HDL_FRONTEND   = slang
export SYNTH_SCRIPT         = $(FLOW_DIR)/synth.tcl
export ABC_AREA             = 1
export CLOCK_GATE_MIN_FLOPS = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A core of 2656.32 x 1659.42 um (1.6 to 1) holds 0.75 mm2 of cells with the
# scan flops in and 1.65 mm2 of SRAM at 54% utilization
export DIE_AREA  = 0 0 2676.48 1682.10
export CORE_AREA = 10.08 11.34 2666.40 1670.76

export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl

# SRAM strips
export MACRO_HALO_UM    = 10
export MACRO_GAP_UM     = 40
export MACRO_CHANNEL_UM = 100
export EAST_CORRIDOR_UM = 40
export CLOCK_POCKET_UM  = 300

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A target density of 0.55 keeps the west group near 50% before repair.
# Timing-driven placement stays off, the setting under which scan insertion is
# known to work on IHP.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS           = 8

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b, so only fill cells are used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
