# ============================================================================
# config.mk
# ORFS settings of the top level
# ============================================================================

export DESIGN_NAME     = vrs_resolver
export DESIGN_NICKNAME = vrs_resolver
SRAMS                  = fakeram7_256x32

# Partition views and layout, written from the routed partition
PARTITION_VIEWS        = build/vrs_partition/views
export ADDITIONAL_GDS  = build/vrs_partition/results/asap7/vrs_partition/base/6_final.gds
BLOCK_SLOW_VIEWS       = $(PARTITION_VIEWS)/vrs_partition_slow.lib
BLOCK_FAST_VIEWS       = $(PARTITION_VIEWS)/vrs_partition_fast.lib
BLOCK_TYPICAL_VIEWS    = $(PARTITION_VIEWS)/vrs_partition_typical.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/vrs_partition.lef

include flow/lib/common.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is read for its ports only, but the frontend still checks
# the modules below it, so the bank SRAM's Liberty makes it a black box.
# The partition's own Liberty stays out of synthesis, where it would clash
# with the parameters of the frontend's black box.
export SYNTH_BLACKBOXES = vrs_partition
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Strip, west to east: the top region, four partitions with 10 um channels
# and 1 um at the east end. The outline is fixed at 500 x 100 um (5:1), and
# the top region takes what the partitions leave, 100.9 um at a partition
# width of 92.016 um. At 54%, the top's 3,040 um2 of cells outside the
# channel and its 702 um2 of SRAMs would need a 70 um region, but
# legalization failed there after the placer's routability inflation
# (runs/placement.rst, run T1).
STRIP_LENGTH     = 500.000
PARTITION_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(PARTITION_VIEWS)/vrs_partition.lef 2>/dev/null)
TOP_REGION       = $(if $(PARTITION_WIDTH),$(shell awk 'BEGIN { printf "%.3f", $(STRIP_LENGTH) - 4 * $(PARTITION_WIDTH) - 3 * 10.0 - 1.0 }'))
export TOP_REGION
export DIE_AREA  = 0.000 0.000 $(STRIP_LENGTH) 100.000
export CORE_AREA = 0.540 1.080 499.460 98.820

# The 1 um halo above and below removes the single rows left between the
# partitions and the core edge, which no M5 strap could reach. The rows run
# up to the partitions' east and west edges: the partitions' pins are on
# their north and south edges, and their abstract leaves 0.54 um free of
# metal at the east and west. A 1 um halo there left 7.9 um of rows in each
# 9.9 um channel, and the middle channel was full once the tree and its
# hold repair were in (run T10).
export MACRO_ROWS_HALO_X = 0.0
export MACRO_ROWS_HALO_Y = 1.0
export SRAM_ROWS_HALO_X  = 1.0
export TAPCELL_TCL       = $(LEVEL_DIR)/tapcell.tcl
export MACRO_PLACE_HALO  = 1.0 0.0
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Buffers on wires that cross a partition are legalized into the channels.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export PRE_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/pre_place.tcl
export SCAN_CHAINS   = clk 32 41 pclk 42 42

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder's own choice is BUFx24 for every buffer. It put buffers
# over the partitions and, with dummy loads, a three-level tree on each of
# the relay station's ten gated nets, until legalization in the channel
# failed on 184 cells (run T7). Smaller buffers below a BUFx24 root, no
# dummy loads and buffers kept off the partitions keep the channels legal.
# Leaf clusters of 40 registers within 60 um, which T7 to T13 used, gave
# leaf nets of about 60 fF once routed, and the sign-off command read
# 187 ps of clock slew at TT against the 60 ps limit (417 of 4,483 clock
# pins over, run T13). Clusters of 16 within 30 um follow the partition,
# whose stock clusters of 20 signed off at 47 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -obstruction_aware -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL          = $(LEVEL_DIR)/pre_clock.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_route.tcl
