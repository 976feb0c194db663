# ============================================================================
# vrs_resolver_power.toml
# Feed points, written by scripts/power_sources.tcl
# ============================================================================

# From build/vrs_resolver/floorplan.odb: 16 um pads on a 20 um pitch, alternating
# rails, in two rows 50 um apart. Do not edit; run 'make power-sources'.
[power]
sources.VDD = [
  ["M9", 8.740, 18.600],
  ["M9", 8.740, 21.800],
  ["M9", 8.740, 25.000],
  ["M9", 8.740, 28.200],
  ["M9", 8.740, 31.400],
  ["M9", 48.740, 18.600],
  ["M9", 48.740, 21.800],
  ["M9", 48.740, 25.000],
  ["M9", 48.740, 28.200],
  ["M9", 48.740, 31.400],
  ["M9", 88.740, 18.600],
  ["M9", 88.740, 21.800],
  ["M9", 88.740, 25.000],
  ["M9", 88.740, 28.200],
  ["M9", 88.740, 31.400],
  ["M9", 128.740, 18.600],
  ["M9", 128.740, 21.800],
  ["M9", 128.740, 25.000],
  ["M9", 128.740, 28.200],
  ["M9", 128.740, 31.400],
  ["M9", 168.740, 18.600],
  ["M9", 168.740, 21.800],
  ["M9", 168.740, 25.000],
  ["M9", 168.740, 28.200],
  ["M9", 168.740, 31.400],
  ["M9", 208.740, 18.600],
  ["M9", 208.740, 21.800],
  ["M9", 208.740, 25.000],
  ["M9", 208.740, 28.200],
  ["M9", 208.740, 31.400],
  ["M9", 248.740, 18.600],
  ["M9", 248.740, 21.800],
  ["M9", 248.740, 25.000],
  ["M9", 248.740, 28.200],
  ["M9", 248.740, 31.400],
  ["M9", 288.740, 18.600],
  ["M9", 288.740, 21.800],
  ["M9", 288.740, 25.000],
  ["M9", 288.740, 28.200],
  ["M9", 288.740, 31.400],
  ["M9", 328.740, 18.600],
  ["M9", 328.740, 21.800],
  ["M9", 328.740, 25.000],
  ["M9", 328.740, 28.200],
  ["M9", 328.740, 31.400],
  ["M9", 368.740, 18.600],
  ["M9", 368.740, 21.800],
  ["M9", 368.740, 25.000],
  ["M9", 368.740, 28.200],
  ["M9", 368.740, 31.400],
  ["M9", 408.740, 18.600],
  ["M9", 408.740, 21.800],
  ["M9", 408.740, 25.000],
  ["M9", 408.740, 28.200],
  ["M9", 408.740, 31.400],
  ["M9", 448.740, 18.600],
  ["M9", 448.740, 21.800],
  ["M9", 448.740, 25.000],
  ["M9", 448.740, 28.200],
  ["M9", 448.740, 31.400],
  ["M9", 488.740, 18.600],
  ["M9", 488.740, 21.800],
  ["M9", 488.740, 25.000],
  ["M9", 488.740, 28.200],
  ["M9", 488.740, 31.400],
  ["M9", 28.740, 68.600],
  ["M9", 28.740, 71.800],
  ["M9", 28.740, 75.000],
  ["M9", 28.740, 78.200],
  ["M9", 28.740, 81.400],
  ["M9", 68.740, 68.600],
  ["M9", 68.740, 71.800],
  ["M9", 68.740, 75.000],
  ["M9", 68.740, 78.200],
  ["M9", 68.740, 81.400],
  ["M9", 108.740, 68.600],
  ["M9", 108.740, 71.800],
  ["M9", 108.740, 75.000],
  ["M9", 108.740, 78.200],
  ["M9", 108.740, 81.400],
  ["M9", 148.740, 68.600],
  ["M9", 148.740, 71.800],
  ["M9", 148.740, 75.000],
  ["M9", 148.740, 78.200],
  ["M9", 148.740, 81.400],
  ["M9", 188.740, 68.600],
  ["M9", 188.740, 71.800],
  ["M9", 188.740, 75.000],
  ["M9", 188.740, 78.200],
  ["M9", 188.740, 81.400],
  ["M9", 228.740, 68.600],
  ["M9", 228.740, 71.800],
  ["M9", 228.740, 75.000],
  ["M9", 228.740, 78.200],
  ["M9", 228.740, 81.400],
  ["M9", 268.740, 68.600],
  ["M9", 268.740, 71.800],
  ["M9", 268.740, 75.000],
  ["M9", 268.740, 78.200],
  ["M9", 268.740, 81.400],
  ["M9", 308.740, 68.600],
  ["M9", 308.740, 71.800],
  ["M9", 308.740, 75.000],
  ["M9", 308.740, 78.200],
  ["M9", 308.740, 81.400],
  ["M9", 348.740, 68.600],
  ["M9", 348.740, 71.800],
  ["M9", 348.740, 75.000],
  ["M9", 348.740, 78.200],
  ["M9", 348.740, 81.400],
  ["M9", 388.740, 68.600],
  ["M9", 388.740, 71.800],
  ["M9", 388.740, 75.000],
  ["M9", 388.740, 78.200],
  ["M9", 388.740, 81.400],
  ["M9", 428.740, 68.600],
  ["M9", 428.740, 71.800],
  ["M9", 428.740, 75.000],
  ["M9", 428.740, 78.200],
  ["M9", 428.740, 81.400],
  ["M9", 468.740, 68.600],
  ["M9", 468.740, 71.800],
  ["M9", 468.740, 75.000],
  ["M9", 468.740, 78.200],
  ["M9", 468.740, 81.400],
]
sources.VSS = [
  ["M9", 25.540, 18.600],
  ["M9", 25.540, 21.800],
  ["M9", 25.540, 25.000],
  ["M9", 25.540, 28.200],
  ["M9", 25.540, 31.400],
  ["M9", 65.540, 18.600],
  ["M9", 65.540, 21.800],
  ["M9", 65.540, 25.000],
  ["M9", 65.540, 28.200],
  ["M9", 65.540, 31.400],
  ["M9", 105.540, 18.600],
  ["M9", 105.540, 21.800],
  ["M9", 105.540, 25.000],
  ["M9", 105.540, 28.200],
  ["M9", 105.540, 31.400],
  ["M9", 145.540, 18.600],
  ["M9", 145.540, 21.800],
  ["M9", 145.540, 25.000],
  ["M9", 145.540, 28.200],
  ["M9", 145.540, 31.400],
  ["M9", 185.540, 18.600],
  ["M9", 185.540, 21.800],
  ["M9", 185.540, 25.000],
  ["M9", 185.540, 28.200],
  ["M9", 185.540, 31.400],
  ["M9", 225.540, 18.600],
  ["M9", 225.540, 21.800],
  ["M9", 225.540, 25.000],
  ["M9", 225.540, 28.200],
  ["M9", 225.540, 31.400],
  ["M9", 265.540, 18.600],
  ["M9", 265.540, 21.800],
  ["M9", 265.540, 25.000],
  ["M9", 265.540, 28.200],
  ["M9", 265.540, 31.400],
  ["M9", 305.540, 18.600],
  ["M9", 305.540, 21.800],
  ["M9", 305.540, 25.000],
  ["M9", 305.540, 28.200],
  ["M9", 305.540, 31.400],
  ["M9", 345.540, 18.600],
  ["M9", 345.540, 21.800],
  ["M9", 345.540, 25.000],
  ["M9", 345.540, 28.200],
  ["M9", 345.540, 31.400],
  ["M9", 385.540, 18.600],
  ["M9", 385.540, 21.800],
  ["M9", 385.540, 25.000],
  ["M9", 385.540, 28.200],
  ["M9", 385.540, 31.400],
  ["M9", 425.540, 18.600],
  ["M9", 425.540, 21.800],
  ["M9", 425.540, 25.000],
  ["M9", 425.540, 28.200],
  ["M9", 425.540, 31.400],
  ["M9", 465.540, 18.600],
  ["M9", 465.540, 21.800],
  ["M9", 465.540, 25.000],
  ["M9", 465.540, 28.200],
  ["M9", 465.540, 31.400],
  ["M9", 5.540, 68.600],
  ["M9", 5.540, 71.800],
  ["M9", 5.540, 75.000],
  ["M9", 5.540, 78.200],
  ["M9", 5.540, 81.400],
  ["M9", 45.540, 68.600],
  ["M9", 45.540, 71.800],
  ["M9", 45.540, 75.000],
  ["M9", 45.540, 78.200],
  ["M9", 45.540, 81.400],
  ["M9", 85.540, 68.600],
  ["M9", 85.540, 71.800],
  ["M9", 85.540, 75.000],
  ["M9", 85.540, 78.200],
  ["M9", 85.540, 81.400],
  ["M9", 125.540, 68.600],
  ["M9", 125.540, 71.800],
  ["M9", 125.540, 75.000],
  ["M9", 125.540, 78.200],
  ["M9", 125.540, 81.400],
  ["M9", 165.540, 68.600],
  ["M9", 165.540, 71.800],
  ["M9", 165.540, 75.000],
  ["M9", 165.540, 78.200],
  ["M9", 165.540, 81.400],
  ["M9", 205.540, 68.600],
  ["M9", 205.540, 71.800],
  ["M9", 205.540, 75.000],
  ["M9", 205.540, 78.200],
  ["M9", 205.540, 81.400],
  ["M9", 245.540, 68.600],
  ["M9", 245.540, 71.800],
  ["M9", 245.540, 75.000],
  ["M9", 245.540, 78.200],
  ["M9", 245.540, 81.400],
  ["M9", 285.540, 68.600],
  ["M9", 285.540, 71.800],
  ["M9", 285.540, 75.000],
  ["M9", 285.540, 78.200],
  ["M9", 285.540, 81.400],
  ["M9", 325.540, 68.600],
  ["M9", 325.540, 71.800],
  ["M9", 325.540, 75.000],
  ["M9", 325.540, 78.200],
  ["M9", 325.540, 81.400],
  ["M9", 365.540, 68.600],
  ["M9", 365.540, 71.800],
  ["M9", 365.540, 75.000],
  ["M9", 365.540, 78.200],
  ["M9", 365.540, 81.400],
  ["M9", 405.540, 68.600],
  ["M9", 405.540, 71.800],
  ["M9", 405.540, 75.000],
  ["M9", 405.540, 78.200],
  ["M9", 405.540, 81.400],
  ["M9", 445.540, 68.600],
  ["M9", 445.540, 71.800],
  ["M9", 445.540, 75.000],
  ["M9", 445.540, 78.200],
  ["M9", 445.540, 81.400],
  ["M9", 485.540, 68.600],
  ["M9", 485.540, 71.800],
  ["M9", 485.540, 75.000],
  ["M9", 485.540, 78.200],
  ["M9", 485.540, 81.400],
]
