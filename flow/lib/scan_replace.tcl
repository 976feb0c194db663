# ============================================================================
# scan_replace.tcl
# Scan flops in place of plain flops
# ============================================================================

# scan_replace crashes on this kit, so the flops are replaced by odb.
source flow/lib/scan.tcl
scan_replace_flops scan_en
