# ============================================================================
# vrs_resolver.toml
# Top-level sign-off configuration
# ============================================================================

include = ["signoff/vrs_resolver.limits.toml", "signoff/vrs_resolver_power.toml"]
design  = "designs/vrs_resolver.json"

[files]
synth = "build/vrs_resolver/synth.v"
odb   = "build/vrs_resolver/results/asap7/vrs_resolver/base/6_final.odb"
gds   = "build/vrs_resolver/results/asap7/vrs_resolver/base/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Functional operation does not use the scan ports. They are timed at the
# quad port's budget, against the clock of their chains.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vrs_resolver.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrs_resolver_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "vrs_partition"
lef  = "build/vrs_partition/views/vrs_partition.lef"
gds  = "build/vrs_partition/results/asap7/vrs_partition/base/6_final.gds"

[macro.lib]
slow    = "build/vrs_partition/views/vrs_partition_slow.lib"
typical = "build/vrs_partition/views/vrs_partition_typical.lib"
fast    = "build/vrs_partition/views/vrs_partition_fast.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB port decodes addresses by word and ignores apb_paddr[1:0] (interface specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL, the only writable register, holds the hold limit in bits 4:0 (interface specification, section 6), so the other bits of a write are not stored"

[[allow]]
what   = "unread_input"
names  = ["quad_x[0]", "quad_y[0]"]
reason = "a quad's footprint is at least 2 pixels wide, so bit 0 of its x and y is zero by the interface (interface specification, section 3.1), and the input stage takes it as zero"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through its synchronizer; presetn reaches the APB registers through a two-flop synchronizer, so both edges of their reset fall on pclk edges, and forces apb_pready low directly"

# APB and core handshake: requests into clk, acknowledges and status into
# pclk, named by the registers' output nets in the flow's netlist
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.read_request", "u_apb_regs.control_request"]
reason = "APB requests, levels held until acknowledged, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.read_ack", "u_core_regs.control_ack", "u_core_regs.limit_wanted", "u_input.core_ready"]
reason = "core acknowledges and status, levels into the APB side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_select", "u_apb_regs.control_value", "u_core_regs.read_data"]
reason = "held while the request or acknowledge that qualifies it is up, and taken only after that is synchronized"
