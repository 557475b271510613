# Written by scripts/power_sources.tcl from build/flow/3_pdn.odb
# One feed point per rail every 30.0 um in each direction on the M9 straps

[power]
sources.VDD = [
  ["M9", 22.160, 22.160],
  ["M9", 22.160, 52.160],
  ["M9", 22.160, 82.160],
  ["M9", 22.160, 112.160],
  ["M9", 22.160, 142.160],
  ["M9", 22.160, 172.160],
  ["M9", 52.160, 22.160],
  ["M9", 52.160, 52.160],
  ["M9", 52.160, 82.160],
  ["M9", 52.160, 112.160],
  ["M9", 52.160, 142.160],
  ["M9", 52.160, 172.160],
  ["M9", 82.160, 22.160],
  ["M9", 82.160, 52.160],
  ["M9", 82.160, 82.160],
  ["M9", 82.160, 112.160],
  ["M9", 82.160, 142.160],
  ["M9", 82.160, 172.160],
  ["M9", 112.160, 22.160],
  ["M9", 112.160, 52.160],
  ["M9", 112.160, 82.160],
  ["M9", 112.160, 112.160],
  ["M9", 112.160, 142.160],
  ["M9", 112.160, 172.160],
  ["M9", 142.160, 22.160],
  ["M9", 142.160, 52.160],
  ["M9", 142.160, 82.160],
  ["M9", 142.160, 112.160],
  ["M9", 142.160, 142.160],
  ["M9", 142.160, 172.160],
  ["M9", 172.160, 22.160],
  ["M9", 172.160, 52.160],
  ["M9", 172.160, 82.160],
  ["M9", 172.160, 112.160],
  ["M9", 172.160, 142.160],
  ["M9", 172.160, 172.160],
  ["M9", 202.160, 22.160],
  ["M9", 202.160, 52.160],
  ["M9", 202.160, 82.160],
  ["M9", 202.160, 112.160],
  ["M9", 202.160, 142.160],
  ["M9", 202.160, 172.160],
  ["M9", 232.160, 22.160],
  ["M9", 232.160, 52.160],
  ["M9", 232.160, 82.160],
  ["M9", 232.160, 112.160],
  ["M9", 232.160, 142.160],
  ["M9", 232.160, 172.160],
  ["M9", 262.160, 22.160],
  ["M9", 262.160, 52.160],
  ["M9", 262.160, 82.160],
  ["M9", 262.160, 112.160],
  ["M9", 262.160, 142.160],
  ["M9", 262.160, 172.160],
  ["M9", 292.160, 22.160],
  ["M9", 292.160, 52.160],
  ["M9", 292.160, 82.160],
  ["M9", 292.160, 112.160],
  ["M9", 292.160, 142.160],
  ["M9", 292.160, 172.160],
]
sources.VSS = [
  ["M9", 7.160, 7.160],
  ["M9", 7.160, 37.160],
  ["M9", 7.160, 67.160],
  ["M9", 7.160, 97.160],
  ["M9", 7.160, 127.160],
  ["M9", 7.160, 157.160],
  ["M9", 7.160, 187.160],
  ["M9", 37.160, 7.160],
  ["M9", 37.160, 37.160],
  ["M9", 37.160, 67.160],
  ["M9", 37.160, 97.160],
  ["M9", 37.160, 127.160],
  ["M9", 37.160, 157.160],
  ["M9", 37.160, 187.160],
  ["M9", 67.160, 7.160],
  ["M9", 67.160, 37.160],
  ["M9", 67.160, 67.160],
  ["M9", 67.160, 97.160],
  ["M9", 67.160, 127.160],
  ["M9", 67.160, 157.160],
  ["M9", 67.160, 187.160],
  ["M9", 97.160, 7.160],
  ["M9", 97.160, 37.160],
  ["M9", 97.160, 67.160],
  ["M9", 97.160, 97.160],
  ["M9", 97.160, 127.160],
  ["M9", 97.160, 157.160],
  ["M9", 97.160, 187.160],
  ["M9", 127.160, 7.160],
  ["M9", 127.160, 37.160],
  ["M9", 127.160, 67.160],
  ["M9", 127.160, 97.160],
  ["M9", 127.160, 127.160],
  ["M9", 127.160, 157.160],
  ["M9", 127.160, 187.160],
  ["M9", 157.160, 7.160],
  ["M9", 157.160, 37.160],
  ["M9", 157.160, 67.160],
  ["M9", 157.160, 97.160],
  ["M9", 157.160, 127.160],
  ["M9", 157.160, 157.160],
  ["M9", 157.160, 187.160],
  ["M9", 187.160, 7.160],
  ["M9", 187.160, 37.160],
  ["M9", 187.160, 67.160],
  ["M9", 187.160, 97.160],
  ["M9", 187.160, 127.160],
  ["M9", 187.160, 157.160],
  ["M9", 187.160, 187.160],
  ["M9", 217.160, 7.160],
  ["M9", 217.160, 37.160],
  ["M9", 217.160, 67.160],
  ["M9", 217.160, 97.160],
  ["M9", 217.160, 127.160],
  ["M9", 217.160, 157.160],
  ["M9", 217.160, 187.160],
  ["M9", 247.160, 7.160],
  ["M9", 247.160, 37.160],
  ["M9", 247.160, 67.160],
  ["M9", 247.160, 97.160],
  ["M9", 247.160, 127.160],
  ["M9", 247.160, 157.160],
  ["M9", 247.160, 187.160],
  ["M9", 277.160, 7.160],
  ["M9", 277.160, 37.160],
  ["M9", 277.160, 67.160],
  ["M9", 277.160, 97.160],
  ["M9", 277.160, 127.160],
  ["M9", 277.160, 157.160],
  ["M9", 277.160, 187.160],
]
