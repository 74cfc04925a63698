# Top supply feed points, written by scripts/top_power_sources.tcl from 2_floorplan.odb

[power]
sources.VDD = [
  ["M9", 77.532, 91.325],
  ["M9", 77.532, 94.525],
  ["M9", 77.532, 97.725],
  ["M9", 77.532, 100.925],
  ["M9", 77.532, 104.125],
  ["M9", 379.392, 91.325],
  ["M9", 379.392, 94.525],
  ["M9", 379.392, 97.725],
  ["M9", 379.392, 100.925],
  ["M9", 379.392, 104.125],
  ["M9", 231.972, 241.325],
  ["M9", 231.972, 244.525],
  ["M9", 231.972, 247.725],
  ["M9", 231.972, 250.925],
  ["M9", 231.972, 254.125],
  ["M9", 77.532, 391.325],
  ["M9", 77.532, 394.525],
  ["M9", 77.532, 397.725],
  ["M9", 77.532, 400.925],
  ["M9", 77.532, 404.125],
  ["M9", 379.392, 391.325],
  ["M9", 379.392, 394.525],
  ["M9", 379.392, 397.725],
  ["M9", 379.392, 400.925],
  ["M9", 379.392, 404.125],
]
sources.VSS = [
  ["M9", 228.972, 91.325],
  ["M9", 228.972, 94.525],
  ["M9", 228.972, 97.725],
  ["M9", 228.972, 100.925],
  ["M9", 228.972, 104.125],
  ["M9", 81.552, 241.325],
  ["M9", 81.552, 244.525],
  ["M9", 81.552, 247.725],
  ["M9", 81.552, 250.925],
  ["M9", 81.552, 254.125],
  ["M9", 383.412, 241.325],
  ["M9", 383.412, 244.525],
  ["M9", 383.412, 247.725],
  ["M9", 383.412, 250.925],
  ["M9", 383.412, 254.125],
  ["M9", 228.972, 391.325],
  ["M9", 228.972, 394.525],
  ["M9", 228.972, 397.725],
  ["M9", 228.972, 400.925],
  ["M9", 228.972, 404.125],
]
