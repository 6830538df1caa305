# =====================================================================
# gateway_bumps.toml
# Bump feed points, written by scripts/flow/power_sources.tcl
# =====================================================================

[power]
sources.VDD = [
  ["M9", 238.750, 25.620],
  ["M9", 288.750, 75.620],
  ["M9", 238.750, 125.620],
  ["M9", 38.750, 175.620],
  ["M9", 138.750, 175.620],
  ["M9", 238.750, 175.620],
  ["M9", 338.750, 175.620],
  ["M9", 438.750, 175.620]
]
sources.VDD_SW = [
  ["M9", 43.750, 25.620],
  ["M9", 143.750, 25.620],
  ["M9", 193.750, 25.620],
  ["M9", 343.750, 25.620],
  ["M9", 443.750, 25.620],
  ["M9", 93.750, 75.620],
  ["M9", 193.750, 75.620],
  ["M9", 343.750, 75.620],
  ["M9", 393.750, 75.620],
  ["M9", 43.750, 125.620],
  ["M9", 143.750, 125.620],
  ["M9", 193.750, 125.620],
  ["M9", 343.750, 125.620],
  ["M9", 443.750, 125.620]
]
sources.VSS = [
  ["M9", 83.750, 25.620],
  ["M9", 283.750, 25.620],
  ["M9", 383.750, 25.620],
  ["M9", 33.750, 75.620],
  ["M9", 133.750, 75.620],
  ["M9", 233.750, 75.620],
  ["M9", 433.750, 75.620],
  ["M9", 83.750, 125.620],
  ["M9", 283.750, 125.620],
  ["M9", 383.750, 125.620],
  ["M9", 83.750, 175.620],
  ["M9", 183.750, 175.620],
  ["M9", 283.750, 175.620],
  ["M9", 383.750, 175.620]
]
