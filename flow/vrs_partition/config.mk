# ============================================================================
# config.mk
# ORFS settings of the partition
# ============================================================================

export DESIGN_NAME     = vrs_partition
export DESIGN_NICKNAME = vrs_partition
SRAMS                  = fakeram7_128x64

include flow/lib/common.mk
include flow/vrs_partition/rtl.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition's own hierarchy only (rtl.mk).
export VERILOG_FILES = $(PARTITION_RTL)

# The RTL's own HOLD_DEPTH is built unless make is given another.
export VERILOG_TOP_PARAMS = $(if $(HOLD_DEPTH),HOLD_DEPTH $(HOLD_DEPTH))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core: 348 rows of 0.27 um (93.96 um) by 1684 sites of 0.054 um
# (90.936 um), 54% used at placement. From run P4, placed at a hold depth
# of 16 in an 86.6 um core: cells 1707.4 um2 (synthesis 1482.7 um2, plus
# scan and repair), taps 15.5 um2, SRAMs 2889.2 um2, so
# (1707.4 + 15.5 + 2889.2) / 0.54 / 93.96 = 90.9 um.
export CORE_AREA         = 0.540 1.080 91.476 95.040
export DIE_AREA          = 0.000 0.000 92.016 96.120
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.45
export SCAN_CHAINS   = clk 0 7

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# The stock tree uses BUFx24 for every buffer: 338 of them, 148 um2 and
# 1.7 points of utilization in run P9. Smaller buffers below a BUFx24 root
# and leaf clusters of 16 within 30 um, as at the top, serve the same sinks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L

export HOLD_SLACK_MARGIN = 10
