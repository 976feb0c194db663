# ============================================================================
# vrs_partition.toml
# Partition sign-off configuration
# ============================================================================

include = "signoff/vrs_partition.limits.toml"
design  = "designs/vrs_partition.json"

[files]
synth = "build/vrs_partition/synth.v"
odb   = "build/vrs_partition/results/asap7/vrs_partition/base/6_final.odb"
gds   = "build/vrs_partition/results/asap7/vrs_partition/base/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's own share of the top's period, derived in
# constraints/vrs_partition.sdc from the wire lengths of the strip. The
# first entry that matches a port binds.

# Broadcast and control in, 450 um from the top region
[[timing.port]]
name     = ["bc_*", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.35]
driver   = "BUFx2_ASAP7_75t_L"

# Synchronized core reset, from the synchronizer by the top region to the
# partition's reset register
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.41]
driver   = "BUFx2_ASAP7_75t_L"

# Credit return into the sender's counter
[[timing.port]]
name      = ["credit_out"]
modes     = ["func"]
output_ns = [0.0, 0.38]
load_ff   = 5.0

# Completions and events, registered at the top
[[timing.port]]
name      = ["cpl_*", "ev_*"]
modes     = ["func"]
output_ns = [0.0, 0.28]
load_ff   = 5.0

# ROP write and retire, to the top's ports below the partition
[[timing.port]]
name      = ["rop_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Scan chains, carried to the top's scan ports
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.78]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Clock and test controls
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.28]
output_ns = [0.0, 3.28]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vrs_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrs_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# The completion table SRAM, in the rest of the RTL that the bench runs
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rop_wr_data[16]", "rop_wr_data[24]"]
reason = "a slot's x and y are even, so bits 16 and 24 of the write word are always zero"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test mode to bypass; the port keeps one scan interface for the partition and the top"
