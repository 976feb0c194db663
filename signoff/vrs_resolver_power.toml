# ============================================================================
# vrs_resolver_power.toml
# Feed points, written by scripts/power_sources.tcl
# ============================================================================

# From build/vrs_resolver/floorplan.odb: 16 um pads on a 20 um pitch, alternating
# rails, in two rows 50 um apart, each feeding the M9 strap of its rail
# nearest to its centre. Do not edit; run 'make power-sources'.
[power]
sources.VDD = [
  ["M9", 9.540, 18.600],
  ["M9", 9.540, 21.800],
  ["M9", 9.540, 25.000],
  ["M9", 9.540, 28.200],
  ["M9", 9.540, 31.400],
  ["M9", 49.540, 18.600],
  ["M9", 49.540, 21.800],
  ["M9", 49.540, 25.000],
  ["M9", 49.540, 28.200],
  ["M9", 49.540, 31.400],
  ["M9", 89.540, 18.600],
  ["M9", 89.540, 21.800],
  ["M9", 89.540, 25.000],
  ["M9", 89.540, 28.200],
  ["M9", 89.540, 31.400],
  ["M9", 129.540, 18.600],
  ["M9", 129.540, 21.800],
  ["M9", 129.540, 25.000],
  ["M9", 129.540, 28.200],
  ["M9", 129.540, 31.400],
  ["M9", 169.540, 18.600],
  ["M9", 169.540, 21.800],
  ["M9", 169.540, 25.000],
  ["M9", 169.540, 28.200],
  ["M9", 169.540, 31.400],
  ["M9", 209.540, 18.600],
  ["M9", 209.540, 21.800],
  ["M9", 209.540, 25.000],
  ["M9", 209.540, 28.200],
  ["M9", 209.540, 31.400],
  ["M9", 249.540, 18.600],
  ["M9", 249.540, 21.800],
  ["M9", 249.540, 25.000],
  ["M9", 249.540, 28.200],
  ["M9", 249.540, 31.400],
  ["M9", 289.540, 18.600],
  ["M9", 289.540, 21.800],
  ["M9", 289.540, 25.000],
  ["M9", 289.540, 28.200],
  ["M9", 289.540, 31.400],
  ["M9", 329.540, 18.600],
  ["M9", 329.540, 21.800],
  ["M9", 329.540, 25.000],
  ["M9", 329.540, 28.200],
  ["M9", 329.540, 31.400],
  ["M9", 369.540, 18.600],
  ["M9", 369.540, 21.800],
  ["M9", 369.540, 25.000],
  ["M9", 369.540, 28.200],
  ["M9", 369.540, 31.400],
  ["M9", 409.540, 18.600],
  ["M9", 409.540, 21.800],
  ["M9", 409.540, 25.000],
  ["M9", 409.540, 28.200],
  ["M9", 409.540, 31.400],
  ["M9", 449.540, 18.600],
  ["M9", 449.540, 21.800],
  ["M9", 449.540, 25.000],
  ["M9", 449.540, 28.200],
  ["M9", 449.540, 31.400],
  ["M9", 489.540, 18.600],
  ["M9", 489.540, 21.800],
  ["M9", 489.540, 25.000],
  ["M9", 489.540, 28.200],
  ["M9", 489.540, 31.400],
  ["M9", 29.540, 68.600],
  ["M9", 29.540, 71.800],
  ["M9", 29.540, 75.000],
  ["M9", 29.540, 78.200],
  ["M9", 29.540, 81.400],
  ["M9", 69.540, 68.600],
  ["M9", 69.540, 71.800],
  ["M9", 69.540, 75.000],
  ["M9", 69.540, 78.200],
  ["M9", 69.540, 81.400],
  ["M9", 109.540, 68.600],
  ["M9", 109.540, 71.800],
  ["M9", 109.540, 75.000],
  ["M9", 109.540, 78.200],
  ["M9", 109.540, 81.400],
  ["M9", 149.540, 68.600],
  ["M9", 149.540, 71.800],
  ["M9", 149.540, 75.000],
  ["M9", 149.540, 78.200],
  ["M9", 149.540, 81.400],
  ["M9", 189.540, 68.600],
  ["M9", 189.540, 71.800],
  ["M9", 189.540, 75.000],
  ["M9", 189.540, 78.200],
  ["M9", 189.540, 81.400],
  ["M9", 229.540, 68.600],
  ["M9", 229.540, 71.800],
  ["M9", 229.540, 75.000],
  ["M9", 229.540, 78.200],
  ["M9", 229.540, 81.400],
  ["M9", 269.540, 68.600],
  ["M9", 269.540, 71.800],
  ["M9", 269.540, 75.000],
  ["M9", 269.540, 78.200],
  ["M9", 269.540, 81.400],
  ["M9", 309.540, 68.600],
  ["M9", 309.540, 71.800],
  ["M9", 309.540, 75.000],
  ["M9", 309.540, 78.200],
  ["M9", 309.540, 81.400],
  ["M9", 349.540, 68.600],
  ["M9", 349.540, 71.800],
  ["M9", 349.540, 75.000],
  ["M9", 349.540, 78.200],
  ["M9", 349.540, 81.400],
  ["M9", 389.540, 68.600],
  ["M9", 389.540, 71.800],
  ["M9", 389.540, 75.000],
  ["M9", 389.540, 78.200],
  ["M9", 389.540, 81.400],
  ["M9", 429.540, 68.600],
  ["M9", 429.540, 71.800],
  ["M9", 429.540, 75.000],
  ["M9", 429.540, 78.200],
  ["M9", 429.540, 81.400],
  ["M9", 469.540, 68.600],
  ["M9", 469.540, 71.800],
  ["M9", 469.540, 75.000],
  ["M9", 469.540, 78.200],
  ["M9", 469.540, 81.400],
]
sources.VSS = [
  ["M9", 32.040, 18.600],
  ["M9", 32.040, 21.800],
  ["M9", 32.040, 25.000],
  ["M9", 32.040, 28.200],
  ["M9", 32.040, 31.400],
  ["M9", 72.040, 18.600],
  ["M9", 72.040, 21.800],
  ["M9", 72.040, 25.000],
  ["M9", 72.040, 28.200],
  ["M9", 72.040, 31.400],
  ["M9", 112.040, 18.600],
  ["M9", 112.040, 21.800],
  ["M9", 112.040, 25.000],
  ["M9", 112.040, 28.200],
  ["M9", 112.040, 31.400],
  ["M9", 152.040, 18.600],
  ["M9", 152.040, 21.800],
  ["M9", 152.040, 25.000],
  ["M9", 152.040, 28.200],
  ["M9", 152.040, 31.400],
  ["M9", 192.040, 18.600],
  ["M9", 192.040, 21.800],
  ["M9", 192.040, 25.000],
  ["M9", 192.040, 28.200],
  ["M9", 192.040, 31.400],
  ["M9", 232.040, 18.600],
  ["M9", 232.040, 21.800],
  ["M9", 232.040, 25.000],
  ["M9", 232.040, 28.200],
  ["M9", 232.040, 31.400],
  ["M9", 272.040, 18.600],
  ["M9", 272.040, 21.800],
  ["M9", 272.040, 25.000],
  ["M9", 272.040, 28.200],
  ["M9", 272.040, 31.400],
  ["M9", 312.040, 18.600],
  ["M9", 312.040, 21.800],
  ["M9", 312.040, 25.000],
  ["M9", 312.040, 28.200],
  ["M9", 312.040, 31.400],
  ["M9", 352.040, 18.600],
  ["M9", 352.040, 21.800],
  ["M9", 352.040, 25.000],
  ["M9", 352.040, 28.200],
  ["M9", 352.040, 31.400],
  ["M9", 392.040, 18.600],
  ["M9", 392.040, 21.800],
  ["M9", 392.040, 25.000],
  ["M9", 392.040, 28.200],
  ["M9", 392.040, 31.400],
  ["M9", 432.040, 18.600],
  ["M9", 432.040, 21.800],
  ["M9", 432.040, 25.000],
  ["M9", 432.040, 28.200],
  ["M9", 432.040, 31.400],
  ["M9", 472.040, 18.600],
  ["M9", 472.040, 21.800],
  ["M9", 472.040, 25.000],
  ["M9", 472.040, 28.200],
  ["M9", 472.040, 31.400],
  ["M9", 12.040, 68.600],
  ["M9", 12.040, 71.800],
  ["M9", 12.040, 75.000],
  ["M9", 12.040, 78.200],
  ["M9", 12.040, 81.400],
  ["M9", 52.040, 68.600],
  ["M9", 52.040, 71.800],
  ["M9", 52.040, 75.000],
  ["M9", 52.040, 78.200],
  ["M9", 52.040, 81.400],
  ["M9", 92.040, 68.600],
  ["M9", 92.040, 71.800],
  ["M9", 92.040, 75.000],
  ["M9", 92.040, 78.200],
  ["M9", 92.040, 81.400],
  ["M9", 132.040, 68.600],
  ["M9", 132.040, 71.800],
  ["M9", 132.040, 75.000],
  ["M9", 132.040, 78.200],
  ["M9", 132.040, 81.400],
  ["M9", 172.040, 68.600],
  ["M9", 172.040, 71.800],
  ["M9", 172.040, 75.000],
  ["M9", 172.040, 78.200],
  ["M9", 172.040, 81.400],
  ["M9", 212.040, 68.600],
  ["M9", 212.040, 71.800],
  ["M9", 212.040, 75.000],
  ["M9", 212.040, 78.200],
  ["M9", 212.040, 81.400],
  ["M9", 252.040, 68.600],
  ["M9", 252.040, 71.800],
  ["M9", 252.040, 75.000],
  ["M9", 252.040, 78.200],
  ["M9", 252.040, 81.400],
  ["M9", 292.040, 68.600],
  ["M9", 292.040, 71.800],
  ["M9", 292.040, 75.000],
  ["M9", 292.040, 78.200],
  ["M9", 292.040, 81.400],
  ["M9", 332.040, 68.600],
  ["M9", 332.040, 71.800],
  ["M9", 332.040, 75.000],
  ["M9", 332.040, 78.200],
  ["M9", 332.040, 81.400],
  ["M9", 372.040, 68.600],
  ["M9", 372.040, 71.800],
  ["M9", 372.040, 75.000],
  ["M9", 372.040, 78.200],
  ["M9", 372.040, 81.400],
  ["M9", 412.040, 68.600],
  ["M9", 412.040, 71.800],
  ["M9", 412.040, 75.000],
  ["M9", 412.040, 78.200],
  ["M9", 412.040, 81.400],
  ["M9", 452.040, 68.600],
  ["M9", 452.040, 71.800],
  ["M9", 452.040, 75.000],
  ["M9", 452.040, 78.200],
  ["M9", 452.040, 81.400],
  ["M9", 492.040, 68.600],
  ["M9", 492.040, 71.800],
  ["M9", 492.040, 75.000],
  ["M9", 492.040, 78.200],
  ["M9", 492.040, 81.400],
]
