# ============================================================================
# route_layers.tcl
# Top global routing layers and partition class
# ============================================================================

# Signals on M2 to M7 and clock nets on M4 to M7, whose resistance the tree
# is estimated with (flow/vrs_resolver/setup.tcl). The platform's 25%
# reserve on every layer, but 10% on M6, the only layer open over the
# partitions to the nets that cross them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10

# The global router halves the capacity of the layer above a block's
# obstructions, so every global routing command sees the partition as
# CORE, and everything else, the legalizer first, as BLOCK.
set ::grt_partition [[ord::get_db] findMaster vrs_partition]
if { $::grt_partition eq "NULL" || [$::grt_partition getType] ne "BLOCK" } {
  utl::error FLW 930 "The partition's master vrs_partition of class BLOCK is missing."
}

proc route_as_core { args } {
  $::grt_partition setType CORE
  set failed [catch { global_route {*}$args } message]
  $::grt_partition setType BLOCK
  if { $failed } {
    error $message
  }
}
