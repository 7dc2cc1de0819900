include = "signoff/l2f_bank.limits.toml"
design = "designs/l2f_bank_repair.json"

# Release 1.4: the bank of release 1.2, its layout unchanged, in the RTL and bench of release 1.4. The bank's
# RTL is release 1.2's, so equivalence is proved against that release's synthesis, and its layout is still
# the placement change on the routed bank of release 1.0 that the frozen table and the goals below describe.
[files]
synth = "build/eco/sram_cg/synth/results/asap7/l2f_bank/base/1_2_yosys.v"
odb = "build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb"
gds = "build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.gds"

# The top feeds the bank's M5 supply straps from its M6 straps (10.8 um pitch), by vias where they cross. The
# feed points are those crossings, with the bank placed as u_bank0.
# BEGIN FEED POINTS (written by tools/bank_feed_points.py)
[power]
sources.VDD = [
  ["M5", 1.704, 9.404], ["M5", 1.704, 20.204], ["M5", 1.704, 31.004], ["M5", 1.704, 41.804], ["M5", 1.704, 52.604], ["M5", 1.704, 63.404], ["M5", 1.704, 74.204], ["M5", 1.704, 85.004], ["M5", 1.704, 95.804],
  ["M5", 4.680, 9.404], ["M5", 4.680, 20.204], ["M5", 4.680, 31.004], ["M5", 4.680, 41.804], ["M5", 4.680, 52.604], ["M5", 4.680, 63.404], ["M5", 4.680, 74.204], ["M5", 4.680, 85.004], ["M5", 4.680, 95.804],
  ["M5", 7.656, 9.404], ["M5", 7.656, 20.204], ["M5", 7.656, 31.004], ["M5", 7.656, 41.804], ["M5", 7.656, 52.604], ["M5", 7.656, 63.404], ["M5", 7.656, 74.204], ["M5", 7.656, 85.004], ["M5", 7.656, 95.804],
  ["M5", 10.632, 9.404], ["M5", 10.632, 20.204], ["M5", 10.632, 31.004], ["M5", 10.632, 41.804], ["M5", 10.632, 52.604], ["M5", 10.632, 63.404], ["M5", 10.632, 74.204], ["M5", 10.632, 85.004], ["M5", 10.632, 95.804],
  ["M5", 13.608, 9.404], ["M5", 13.608, 20.204], ["M5", 13.608, 31.004], ["M5", 13.608, 41.804], ["M5", 13.608, 52.604], ["M5", 13.608, 63.404], ["M5", 13.608, 74.204], ["M5", 13.608, 85.004], ["M5", 13.608, 95.804],
  ["M5", 16.584, 9.404], ["M5", 16.584, 20.204], ["M5", 16.584, 31.004], ["M5", 16.584, 41.804], ["M5", 16.584, 52.604], ["M5", 16.584, 63.404], ["M5", 16.584, 74.204], ["M5", 16.584, 85.004], ["M5", 16.584, 95.804],
  ["M5", 19.560, 9.404], ["M5", 19.560, 20.204], ["M5", 19.560, 31.004], ["M5", 19.560, 41.804], ["M5", 19.560, 52.604], ["M5", 19.560, 63.404], ["M5", 19.560, 74.204], ["M5", 19.560, 85.004], ["M5", 19.560, 95.804],
  ["M5", 22.536, 9.404], ["M5", 22.536, 20.204], ["M5", 22.536, 31.004], ["M5", 22.536, 41.804], ["M5", 22.536, 52.604], ["M5", 22.536, 63.404], ["M5", 22.536, 74.204], ["M5", 22.536, 85.004], ["M5", 22.536, 95.804],
  ["M5", 25.512, 9.404], ["M5", 25.512, 20.204], ["M5", 25.512, 31.004], ["M5", 25.512, 41.804], ["M5", 25.512, 52.604], ["M5", 25.512, 63.404], ["M5", 25.512, 74.204], ["M5", 25.512, 85.004], ["M5", 25.512, 95.804],
  ["M5", 28.488, 9.404], ["M5", 28.488, 20.204], ["M5", 28.488, 31.004], ["M5", 28.488, 41.804], ["M5", 28.488, 52.604], ["M5", 28.488, 63.404], ["M5", 28.488, 74.204], ["M5", 28.488, 85.004], ["M5", 28.488, 95.804],
  ["M5", 31.464, 9.404], ["M5", 31.464, 20.204], ["M5", 31.464, 31.004], ["M5", 31.464, 41.804], ["M5", 31.464, 52.604], ["M5", 31.464, 63.404], ["M5", 31.464, 74.204], ["M5", 31.464, 85.004], ["M5", 31.464, 95.804],
  ["M5", 34.440, 9.404], ["M5", 34.440, 20.204], ["M5", 34.440, 31.004], ["M5", 34.440, 41.804], ["M5", 34.440, 52.604], ["M5", 34.440, 63.404], ["M5", 34.440, 74.204], ["M5", 34.440, 85.004], ["M5", 34.440, 95.804],
  ["M5", 37.416, 9.404], ["M5", 37.416, 20.204], ["M5", 37.416, 31.004], ["M5", 37.416, 41.804], ["M5", 37.416, 52.604], ["M5", 37.416, 63.404], ["M5", 37.416, 74.204], ["M5", 37.416, 85.004], ["M5", 37.416, 95.804],
  ["M5", 40.392, 9.404], ["M5", 40.392, 20.204], ["M5", 40.392, 31.004], ["M5", 40.392, 41.804], ["M5", 40.392, 52.604], ["M5", 40.392, 63.404], ["M5", 40.392, 74.204], ["M5", 40.392, 85.004], ["M5", 40.392, 95.804],
  ["M5", 43.368, 9.404], ["M5", 43.368, 20.204], ["M5", 43.368, 31.004], ["M5", 43.368, 41.804], ["M5", 43.368, 52.604], ["M5", 43.368, 63.404], ["M5", 43.368, 74.204], ["M5", 43.368, 85.004], ["M5", 43.368, 95.804],
  ["M5", 46.344, 9.404], ["M5", 46.344, 20.204], ["M5", 46.344, 31.004], ["M5", 46.344, 41.804], ["M5", 46.344, 52.604], ["M5", 46.344, 63.404], ["M5", 46.344, 74.204], ["M5", 46.344, 85.004], ["M5", 46.344, 95.804],
  ["M5", 49.320, 9.404], ["M5", 49.320, 20.204], ["M5", 49.320, 31.004], ["M5", 49.320, 41.804], ["M5", 49.320, 52.604], ["M5", 49.320, 63.404], ["M5", 49.320, 74.204], ["M5", 49.320, 85.004], ["M5", 49.320, 95.804],
  ["M5", 52.296, 9.404], ["M5", 52.296, 20.204], ["M5", 52.296, 31.004], ["M5", 52.296, 41.804], ["M5", 52.296, 52.604], ["M5", 52.296, 63.404], ["M5", 52.296, 74.204], ["M5", 52.296, 85.004], ["M5", 52.296, 95.804],
  ["M5", 55.272, 9.404], ["M5", 55.272, 20.204], ["M5", 55.272, 31.004], ["M5", 55.272, 41.804], ["M5", 55.272, 52.604], ["M5", 55.272, 63.404], ["M5", 55.272, 74.204], ["M5", 55.272, 85.004], ["M5", 55.272, 95.804],
  ["M5", 58.248, 9.404], ["M5", 58.248, 20.204], ["M5", 58.248, 31.004], ["M5", 58.248, 41.804], ["M5", 58.248, 52.604], ["M5", 58.248, 63.404], ["M5", 58.248, 74.204], ["M5", 58.248, 85.004], ["M5", 58.248, 95.804],
  ["M5", 61.224, 9.404], ["M5", 61.224, 20.204], ["M5", 61.224, 31.004], ["M5", 61.224, 41.804], ["M5", 61.224, 52.604], ["M5", 61.224, 63.404], ["M5", 61.224, 74.204], ["M5", 61.224, 85.004], ["M5", 61.224, 95.804],
  ["M5", 64.200, 9.404], ["M5", 64.200, 20.204], ["M5", 64.200, 31.004], ["M5", 64.200, 41.804], ["M5", 64.200, 52.604], ["M5", 64.200, 63.404], ["M5", 64.200, 74.204], ["M5", 64.200, 85.004], ["M5", 64.200, 95.804],
  ["M5", 67.176, 9.404], ["M5", 67.176, 20.204], ["M5", 67.176, 31.004], ["M5", 67.176, 41.804], ["M5", 67.176, 52.604], ["M5", 67.176, 63.404], ["M5", 67.176, 74.204], ["M5", 67.176, 85.004], ["M5", 67.176, 95.804],
  ["M5", 70.152, 9.404], ["M5", 70.152, 20.204], ["M5", 70.152, 31.004], ["M5", 70.152, 41.804], ["M5", 70.152, 52.604], ["M5", 70.152, 63.404], ["M5", 70.152, 74.204], ["M5", 70.152, 85.004], ["M5", 70.152, 95.804],
  ["M5", 73.128, 9.404], ["M5", 73.128, 20.204], ["M5", 73.128, 31.004], ["M5", 73.128, 41.804], ["M5", 73.128, 52.604], ["M5", 73.128, 63.404], ["M5", 73.128, 74.204], ["M5", 73.128, 85.004], ["M5", 73.128, 95.804],
  ["M5", 76.104, 9.404], ["M5", 76.104, 20.204], ["M5", 76.104, 31.004], ["M5", 76.104, 41.804], ["M5", 76.104, 52.604], ["M5", 76.104, 63.404], ["M5", 76.104, 74.204], ["M5", 76.104, 85.004], ["M5", 76.104, 95.804],
  ["M5", 79.080, 9.404], ["M5", 79.080, 20.204], ["M5", 79.080, 31.004], ["M5", 79.080, 41.804], ["M5", 79.080, 52.604], ["M5", 79.080, 63.404], ["M5", 79.080, 74.204], ["M5", 79.080, 85.004], ["M5", 79.080, 95.804],
  ["M5", 82.056, 9.404], ["M5", 82.056, 20.204], ["M5", 82.056, 31.004], ["M5", 82.056, 41.804], ["M5", 82.056, 52.604], ["M5", 82.056, 63.404], ["M5", 82.056, 74.204], ["M5", 82.056, 85.004], ["M5", 82.056, 95.804],
  ["M5", 85.032, 9.404], ["M5", 85.032, 20.204], ["M5", 85.032, 31.004], ["M5", 85.032, 41.804], ["M5", 85.032, 52.604], ["M5", 85.032, 63.404], ["M5", 85.032, 74.204], ["M5", 85.032, 85.004], ["M5", 85.032, 95.804],
  ["M5", 88.008, 9.404], ["M5", 88.008, 20.204], ["M5", 88.008, 31.004], ["M5", 88.008, 41.804], ["M5", 88.008, 52.604], ["M5", 88.008, 63.404], ["M5", 88.008, 74.204], ["M5", 88.008, 85.004], ["M5", 88.008, 95.804],
  ["M5", 90.984, 9.404], ["M5", 90.984, 20.204], ["M5", 90.984, 31.004], ["M5", 90.984, 41.804], ["M5", 90.984, 52.604], ["M5", 90.984, 63.404], ["M5", 90.984, 74.204], ["M5", 90.984, 85.004], ["M5", 90.984, 95.804],
  ["M5", 93.960, 9.404], ["M5", 93.960, 20.204], ["M5", 93.960, 31.004], ["M5", 93.960, 41.804], ["M5", 93.960, 52.604], ["M5", 93.960, 63.404], ["M5", 93.960, 74.204], ["M5", 93.960, 85.004], ["M5", 93.960, 95.804],
  ["M5", 96.936, 9.404], ["M5", 96.936, 20.204], ["M5", 96.936, 31.004], ["M5", 96.936, 41.804], ["M5", 96.936, 52.604], ["M5", 96.936, 63.404], ["M5", 96.936, 74.204], ["M5", 96.936, 85.004], ["M5", 96.936, 95.804],
  ["M5", 99.912, 9.404], ["M5", 99.912, 20.204], ["M5", 99.912, 31.004], ["M5", 99.912, 41.804], ["M5", 99.912, 52.604], ["M5", 99.912, 63.404], ["M5", 99.912, 74.204], ["M5", 99.912, 85.004], ["M5", 99.912, 95.804],
  ["M5", 102.888, 9.404], ["M5", 102.888, 20.204], ["M5", 102.888, 31.004], ["M5", 102.888, 41.804], ["M5", 102.888, 52.604], ["M5", 102.888, 63.404], ["M5", 102.888, 74.204], ["M5", 102.888, 85.004], ["M5", 102.888, 95.804],
  ["M5", 105.864, 9.404], ["M5", 105.864, 20.204], ["M5", 105.864, 31.004], ["M5", 105.864, 41.804], ["M5", 105.864, 52.604], ["M5", 105.864, 63.404], ["M5", 105.864, 74.204], ["M5", 105.864, 85.004], ["M5", 105.864, 95.804],
]
sources.VSS = [
  ["M5", 1.512, 9.020], ["M5", 1.512, 19.820], ["M5", 1.512, 30.620], ["M5", 1.512, 41.420], ["M5", 1.512, 52.220], ["M5", 1.512, 63.020], ["M5", 1.512, 73.820], ["M5", 1.512, 84.620], ["M5", 1.512, 95.420],
  ["M5", 4.488, 9.020], ["M5", 4.488, 19.820], ["M5", 4.488, 30.620], ["M5", 4.488, 41.420], ["M5", 4.488, 52.220], ["M5", 4.488, 63.020], ["M5", 4.488, 73.820], ["M5", 4.488, 84.620], ["M5", 4.488, 95.420],
  ["M5", 7.464, 9.020], ["M5", 7.464, 19.820], ["M5", 7.464, 30.620], ["M5", 7.464, 41.420], ["M5", 7.464, 52.220], ["M5", 7.464, 63.020], ["M5", 7.464, 73.820], ["M5", 7.464, 84.620], ["M5", 7.464, 95.420],
  ["M5", 10.440, 9.020], ["M5", 10.440, 19.820], ["M5", 10.440, 30.620], ["M5", 10.440, 41.420], ["M5", 10.440, 52.220], ["M5", 10.440, 63.020], ["M5", 10.440, 73.820], ["M5", 10.440, 84.620], ["M5", 10.440, 95.420],
  ["M5", 13.416, 9.020], ["M5", 13.416, 19.820], ["M5", 13.416, 30.620], ["M5", 13.416, 41.420], ["M5", 13.416, 52.220], ["M5", 13.416, 63.020], ["M5", 13.416, 73.820], ["M5", 13.416, 84.620], ["M5", 13.416, 95.420],
  ["M5", 16.392, 9.020], ["M5", 16.392, 19.820], ["M5", 16.392, 30.620], ["M5", 16.392, 41.420], ["M5", 16.392, 52.220], ["M5", 16.392, 63.020], ["M5", 16.392, 73.820], ["M5", 16.392, 84.620], ["M5", 16.392, 95.420],
  ["M5", 19.368, 9.020], ["M5", 19.368, 19.820], ["M5", 19.368, 30.620], ["M5", 19.368, 41.420], ["M5", 19.368, 52.220], ["M5", 19.368, 63.020], ["M5", 19.368, 73.820], ["M5", 19.368, 84.620], ["M5", 19.368, 95.420],
  ["M5", 22.344, 9.020], ["M5", 22.344, 19.820], ["M5", 22.344, 30.620], ["M5", 22.344, 41.420], ["M5", 22.344, 52.220], ["M5", 22.344, 63.020], ["M5", 22.344, 73.820], ["M5", 22.344, 84.620], ["M5", 22.344, 95.420],
  ["M5", 25.320, 9.020], ["M5", 25.320, 19.820], ["M5", 25.320, 30.620], ["M5", 25.320, 41.420], ["M5", 25.320, 52.220], ["M5", 25.320, 63.020], ["M5", 25.320, 73.820], ["M5", 25.320, 84.620], ["M5", 25.320, 95.420],
  ["M5", 28.296, 9.020], ["M5", 28.296, 19.820], ["M5", 28.296, 30.620], ["M5", 28.296, 41.420], ["M5", 28.296, 52.220], ["M5", 28.296, 63.020], ["M5", 28.296, 73.820], ["M5", 28.296, 84.620], ["M5", 28.296, 95.420],
  ["M5", 31.272, 9.020], ["M5", 31.272, 19.820], ["M5", 31.272, 30.620], ["M5", 31.272, 41.420], ["M5", 31.272, 52.220], ["M5", 31.272, 63.020], ["M5", 31.272, 73.820], ["M5", 31.272, 84.620], ["M5", 31.272, 95.420],
  ["M5", 34.248, 9.020], ["M5", 34.248, 19.820], ["M5", 34.248, 30.620], ["M5", 34.248, 41.420], ["M5", 34.248, 52.220], ["M5", 34.248, 63.020], ["M5", 34.248, 73.820], ["M5", 34.248, 84.620], ["M5", 34.248, 95.420],
  ["M5", 37.224, 9.020], ["M5", 37.224, 19.820], ["M5", 37.224, 30.620], ["M5", 37.224, 41.420], ["M5", 37.224, 52.220], ["M5", 37.224, 63.020], ["M5", 37.224, 73.820], ["M5", 37.224, 84.620], ["M5", 37.224, 95.420],
  ["M5", 40.200, 9.020], ["M5", 40.200, 19.820], ["M5", 40.200, 30.620], ["M5", 40.200, 41.420], ["M5", 40.200, 52.220], ["M5", 40.200, 63.020], ["M5", 40.200, 73.820], ["M5", 40.200, 84.620], ["M5", 40.200, 95.420],
  ["M5", 43.176, 9.020], ["M5", 43.176, 19.820], ["M5", 43.176, 30.620], ["M5", 43.176, 41.420], ["M5", 43.176, 52.220], ["M5", 43.176, 63.020], ["M5", 43.176, 73.820], ["M5", 43.176, 84.620], ["M5", 43.176, 95.420],
  ["M5", 46.152, 9.020], ["M5", 46.152, 19.820], ["M5", 46.152, 30.620], ["M5", 46.152, 41.420], ["M5", 46.152, 52.220], ["M5", 46.152, 63.020], ["M5", 46.152, 73.820], ["M5", 46.152, 84.620], ["M5", 46.152, 95.420],
  ["M5", 49.128, 9.020], ["M5", 49.128, 19.820], ["M5", 49.128, 30.620], ["M5", 49.128, 41.420], ["M5", 49.128, 52.220], ["M5", 49.128, 63.020], ["M5", 49.128, 73.820], ["M5", 49.128, 84.620], ["M5", 49.128, 95.420],
  ["M5", 52.104, 9.020], ["M5", 52.104, 19.820], ["M5", 52.104, 30.620], ["M5", 52.104, 41.420], ["M5", 52.104, 52.220], ["M5", 52.104, 63.020], ["M5", 52.104, 73.820], ["M5", 52.104, 84.620], ["M5", 52.104, 95.420],
  ["M5", 55.080, 9.020], ["M5", 55.080, 19.820], ["M5", 55.080, 30.620], ["M5", 55.080, 41.420], ["M5", 55.080, 52.220], ["M5", 55.080, 63.020], ["M5", 55.080, 73.820], ["M5", 55.080, 84.620], ["M5", 55.080, 95.420],
  ["M5", 58.056, 9.020], ["M5", 58.056, 19.820], ["M5", 58.056, 30.620], ["M5", 58.056, 41.420], ["M5", 58.056, 52.220], ["M5", 58.056, 63.020], ["M5", 58.056, 73.820], ["M5", 58.056, 84.620], ["M5", 58.056, 95.420],
  ["M5", 61.032, 9.020], ["M5", 61.032, 19.820], ["M5", 61.032, 30.620], ["M5", 61.032, 41.420], ["M5", 61.032, 52.220], ["M5", 61.032, 63.020], ["M5", 61.032, 73.820], ["M5", 61.032, 84.620], ["M5", 61.032, 95.420],
  ["M5", 64.008, 9.020], ["M5", 64.008, 19.820], ["M5", 64.008, 30.620], ["M5", 64.008, 41.420], ["M5", 64.008, 52.220], ["M5", 64.008, 63.020], ["M5", 64.008, 73.820], ["M5", 64.008, 84.620], ["M5", 64.008, 95.420],
  ["M5", 66.984, 9.020], ["M5", 66.984, 19.820], ["M5", 66.984, 30.620], ["M5", 66.984, 41.420], ["M5", 66.984, 52.220], ["M5", 66.984, 63.020], ["M5", 66.984, 73.820], ["M5", 66.984, 84.620], ["M5", 66.984, 95.420],
  ["M5", 69.960, 9.020], ["M5", 69.960, 19.820], ["M5", 69.960, 30.620], ["M5", 69.960, 41.420], ["M5", 69.960, 52.220], ["M5", 69.960, 63.020], ["M5", 69.960, 73.820], ["M5", 69.960, 84.620], ["M5", 69.960, 95.420],
  ["M5", 72.936, 9.020], ["M5", 72.936, 19.820], ["M5", 72.936, 30.620], ["M5", 72.936, 41.420], ["M5", 72.936, 52.220], ["M5", 72.936, 63.020], ["M5", 72.936, 73.820], ["M5", 72.936, 84.620], ["M5", 72.936, 95.420],
  ["M5", 75.912, 9.020], ["M5", 75.912, 19.820], ["M5", 75.912, 30.620], ["M5", 75.912, 41.420], ["M5", 75.912, 52.220], ["M5", 75.912, 63.020], ["M5", 75.912, 73.820], ["M5", 75.912, 84.620], ["M5", 75.912, 95.420],
  ["M5", 78.888, 9.020], ["M5", 78.888, 19.820], ["M5", 78.888, 30.620], ["M5", 78.888, 41.420], ["M5", 78.888, 52.220], ["M5", 78.888, 63.020], ["M5", 78.888, 73.820], ["M5", 78.888, 84.620], ["M5", 78.888, 95.420],
  ["M5", 81.864, 9.020], ["M5", 81.864, 19.820], ["M5", 81.864, 30.620], ["M5", 81.864, 41.420], ["M5", 81.864, 52.220], ["M5", 81.864, 63.020], ["M5", 81.864, 73.820], ["M5", 81.864, 84.620], ["M5", 81.864, 95.420],
  ["M5", 84.840, 9.020], ["M5", 84.840, 19.820], ["M5", 84.840, 30.620], ["M5", 84.840, 41.420], ["M5", 84.840, 52.220], ["M5", 84.840, 63.020], ["M5", 84.840, 73.820], ["M5", 84.840, 84.620], ["M5", 84.840, 95.420],
  ["M5", 87.816, 9.020], ["M5", 87.816, 19.820], ["M5", 87.816, 30.620], ["M5", 87.816, 41.420], ["M5", 87.816, 52.220], ["M5", 87.816, 63.020], ["M5", 87.816, 73.820], ["M5", 87.816, 84.620], ["M5", 87.816, 95.420],
  ["M5", 90.792, 9.020], ["M5", 90.792, 19.820], ["M5", 90.792, 30.620], ["M5", 90.792, 41.420], ["M5", 90.792, 52.220], ["M5", 90.792, 63.020], ["M5", 90.792, 73.820], ["M5", 90.792, 84.620], ["M5", 90.792, 95.420],
  ["M5", 93.768, 9.020], ["M5", 93.768, 19.820], ["M5", 93.768, 30.620], ["M5", 93.768, 41.420], ["M5", 93.768, 52.220], ["M5", 93.768, 63.020], ["M5", 93.768, 73.820], ["M5", 93.768, 84.620], ["M5", 93.768, 95.420],
  ["M5", 96.744, 9.020], ["M5", 96.744, 19.820], ["M5", 96.744, 30.620], ["M5", 96.744, 41.420], ["M5", 96.744, 52.220], ["M5", 96.744, 63.020], ["M5", 96.744, 73.820], ["M5", 96.744, 84.620], ["M5", 96.744, 95.420],
  ["M5", 99.720, 9.020], ["M5", 99.720, 19.820], ["M5", 99.720, 30.620], ["M5", 99.720, 41.420], ["M5", 99.720, 52.220], ["M5", 99.720, 63.020], ["M5", 99.720, 73.820], ["M5", 99.720, 84.620], ["M5", 99.720, 95.420],
  ["M5", 102.696, 9.020], ["M5", 102.696, 19.820], ["M5", 102.696, 30.620], ["M5", 102.696, 41.420], ["M5", 102.696, 52.220], ["M5", 102.696, 63.020], ["M5", 102.696, 73.820], ["M5", 102.696, 84.620], ["M5", 102.696, 95.420],
  ["M5", 105.672, 9.020], ["M5", 105.672, 19.820], ["M5", 105.672, 30.620], ["M5", 105.672, 41.420], ["M5", 105.672, 52.220], ["M5", 105.672, 63.020], ["M5", 105.672, 73.820], ["M5", 105.672, 84.620], ["M5", 105.672, 95.420],
]
# END FEED POINTS

# The change replaces each SRAM's clock buffer by a clock gate and adds the enable's gates in free sites.
# Every other cell keeps its place, and ports, pins, outline and clock tree stay release 1.0's.
[frozen]
start = "build/l2f_bank/results/asap7/l2f_bank/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_sram[0].u_sram.clock_buffer", "g_sram[1].u_sram.clock_buffer", "g_sram[2].u_sram.clock_buffer", "g_sram[3].u_sram.clock_buffer",
  "g_sram[0].u_sram.clock_gate", "g_sram[1].u_sram.clock_gate", "g_sram[2].u_sram.clock_gate", "g_sram[3].u_sram.clock_gate",
  "g_sram[0].u_sram.u_ram", "g_sram[1].u_sram.u_ram", "g_sram[2].u_sram.u_ram", "g_sram[3].u_sram.u_ram",
]
reason = "each SRAM's clock buffer (BUFx8) is removed and a clock gate (ICGx5) takes its place in the tree on the same input net, so the SRAM's clock pin hangs on the gate's output: the four buffers, the four gates and the four SRAMs as the gates' sinks are the clock tree's only changes"

# Goals of the change: the power target, no placed cell moved, only the four buffers removed, and no more
# cells added (four gates, nine enable gates) or nets routed again than flow/l2f_bank/sram_cg.py names: the
# 52 nets that it routes, and the 25 held nets to whose wires its repair stage adds patches or jogs, which
# it lists in sram_cg_changes.json.
[[goal]]
figure = "power_mw"
max = 16.3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 77

[[mode]]
name = "func"
sdc = ["constraints/l2f_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2f_bank_shift.sdc"]

# Port budgets of the partition, derived in the partition budgets note. The inputs that act in the cycle
# they arrive (rsp_ready, vic_ready, walk_start) take 455 ps outside, and the entries after "*" hold every
# input registered at its pin to 565 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "vic_rel_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "rsp_data[8]", "rsp_data[9]", "rsp_data[10]", "rsp_data[11]", "rsp_data[12]", "rsp_data[13]", "rsp_data[14]",
  "rsp_data[15]", "rsp_data[16]", "rsp_data[17]", "rsp_data[18]", "rsp_data[19]", "rsp_data[20]",
  "rsp_data[21]", "rsp_data[22]", "rsp_data[23]", "rsp_data[24]", "rsp_data[25]", "rsp_data[26]",
  "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]", "rsp_data[32]",
  "rsp_data[33]", "rsp_data[34]", "rsp_data[35]"
]
reason = "a bank answers tag operations only, and their response packet carries 0 in bits 35 to 8 (Mikeno-L2F interface, 'Response packet')"

[[allow]]
what = "constant_output"
names = ["snprsp_data[6]", "snprsp_data[7]"]
reason = "bits 7 and 6 of a snoop response byte are 0 (Mikeno-L2F interface, 'Snoop packet and response')"

[[allow]]
what = "unread_input"
names = ["vic_rel_cancel"]
reason = "the bank frees a sent and a cancelled victim alike, so only the top reads which of the two it was"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after global placement; the RTL ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "l2f_tag_pipe"
text = ["CLASS_BAD_REQUEST: begin"]
reason = "no bank receives a malformed request: the request distribution answers BAD_REQUEST itself and passes a bank only LOOKUP, FILL with S, E or M, UPDATE with a used state, and INJECT (Mikeno-L2F interface, 'Request packet' and 'Bank partition ports'), so the pipeline's own bad-request class is never taken"

# FAULTS
# G1: an enable that leaves out the walker's term misses the walker's reads, and the assertion in
# l2f_tag_sram stops every bench run that walks.
[[fault]]
name = "sram_cg_missed_enable"
build = "tests/faults/sram_cg_missed_enable.sh build/eco/repair/src/rtl build/faults/missed_enable && cp build/faults/missed_enable/l2f_tag_pipe.sv build/eco/repair/src/rtl/l2f_tag_pipe.sv"
fails = "bench"

[[fault]]
name = "scan_cut_si"
build = "tests/faults/scan_cut_si.sh build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.v build/faults/cut_si.v && mv build/faults/cut_si.v build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.v"
command = "make sram-cg-check-scan-bank"
says = "FAIL scan chain 0: broken"
release = true
needs = ["build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.v"]

[[fault]]
name = "model_shifted_arc"
build = "tests/faults/model_shifted_arc.sh build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib"
command = "make sram-cg-check-model-bank"
says = "more than 5.0 ps off flat timing"
needs = [
  "build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib", "build/handoff_sram_cg/l2f_bank/l2f_bank_FF.lib",
  "build/targets/sram_cg/extracted/l2f_bank/layout/final.v", "build/targets/sram_cg/extracted/l2f_bank/parasitics/SS.spef",
  "build/targets/sram_cg/extracted/l2f_bank/parasitics/FF.spef",
]

# The interface check: one clock-to-output table of the new SS model 3 ps late
[[fault]]
name = "models_shifted_arc"
build = "tests/faults/models_shifted_arc.sh build/handoff_sram_cg/l2f_bank build/faults/shifted_models && cp build/faults/shifted_models/l2f_bank_SS.lib build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib"
command = "make sram-cg-interface"
says = "FAIL clock to output SS: 1 of"
needs = [
  "build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib", "build/handoff_sram_cg/l2f_bank/l2f_bank_FF.lib",
  "build/handoff_sram_cg/l2f_bank/l2f_bank.lef",
]

# Hand-off views of the bank, release 1.2's: the committed copies equal what make sram-cg-handoff just built.
[[rebuilt]]
committed = "views/release_1_2/l2f_bank.lef"
built = "build/handoff_sram_cg/l2f_bank/l2f_bank.lef"

[[rebuilt]]
committed = "views/release_1_2/l2f_bank_SS.lib"
built = "build/handoff_sram_cg/l2f_bank/l2f_bank_SS.lib"

[[rebuilt]]
committed = "views/release_1_2/l2f_bank_TT.lib"
built = "build/handoff_sram_cg/l2f_bank/l2f_bank_TT.lib"

[[rebuilt]]
committed = "views/release_1_2/l2f_bank_FF.lib"
built = "build/handoff_sram_cg/l2f_bank/l2f_bank_FF.lib"
