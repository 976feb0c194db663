# ============================================================================
# common.mk
# ORFS settings shared by both levels
# ============================================================================

export PLATFORM        = asap7
FLOW_DIR               = flow
FLOW_LIB               = $(FLOW_DIR)/lib
LEVEL_DIR              = $(FLOW_DIR)/$(DESIGN_NAME)

export SDC_FILE        = constraints/$(DESIGN_NAME).sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
SRAM_LIBS              = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BLOCK_FAST_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BLOCK_TYPICAL_VIEWS)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = rtl/vrs_pkg.sv $(filter-out rtl/vrs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MACRO_PLACE_HALO  ?= $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_LIB)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB)/place_legal_repair.tcl
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_LIB)/clock_gates.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_constraints.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The kit's SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*
