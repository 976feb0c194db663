# ============================================================================
# rtl.mk
# RTL of the partition's hierarchy, read by its synthesis and its stamp
# ============================================================================

# Only these files reach vrs_partition, so a change to the top's own RTL
# leaves the partition's stages as they are. The package comes first, the
# rest in sorted order.
PARTITION_RTL := rtl/vrs_pkg.sv \
                 rtl/vrs_clock_gate.sv \
                 rtl/vrs_expander.sv \
                 rtl/vrs_hold_queue.sv \
                 rtl/vrs_input_fifo.sv \
                 rtl/vrs_partition.sv \
                 rtl/vrs_retire_port.sv \
                 rtl/vrs_scoreboard.sv \
                 rtl/vrs_sram_128x64.sv \
                 rtl/vrs_write_port.sv
