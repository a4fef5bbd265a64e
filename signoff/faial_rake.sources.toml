# ==============================================================================
# faial_rake.sources.toml
# Feed points of the top, from make power-sources
# ==============================================================================

# Both ends of each TopMetal2 strap, where the chip's straps join them at
# the block's edge.

[power]
sources.VDD = [
  ["TopMetal2", 10.080, 61.340],
  ["TopMetal2", 3754.560, 61.340],
  ["TopMetal2", 10.080, 121.340],
  ["TopMetal2", 3754.560, 121.340],
  ["TopMetal2", 10.080, 181.340],
  ["TopMetal2", 3754.560, 181.340],
  ["TopMetal2", 10.080, 241.340],
  ["TopMetal2", 3754.560, 241.340],
  ["TopMetal2", 10.080, 301.340],
  ["TopMetal2", 3754.560, 301.340],
  ["TopMetal2", 10.080, 361.340],
  ["TopMetal2", 3754.560, 361.340],
  ["TopMetal2", 10.080, 421.340],
  ["TopMetal2", 3754.560, 421.340],
  ["TopMetal2", 10.080, 481.340],
  ["TopMetal2", 3754.560, 481.340],
  ["TopMetal2", 10.080, 541.340],
  ["TopMetal2", 3754.560, 541.340],
  ["TopMetal2", 10.080, 601.340],
  ["TopMetal2", 3754.560, 601.340],
  ["TopMetal2", 10.080, 661.340],
  ["TopMetal2", 3754.560, 661.340],
  ["TopMetal2", 10.080, 721.340],
  ["TopMetal2", 3754.560, 721.340],
  ["TopMetal2", 10.080, 781.340],
  ["TopMetal2", 3754.560, 781.340],
  ["TopMetal2", 10.080, 841.340],
  ["TopMetal2", 3754.560, 841.340],
  ["TopMetal2", 10.080, 901.340],
  ["TopMetal2", 3754.560, 901.340],
  ["TopMetal2", 10.080, 961.340],
  ["TopMetal2", 3754.560, 961.340],
  ["TopMetal2", 10.080, 1021.340],
  ["TopMetal2", 3754.560, 1021.340],
  ["TopMetal2", 10.080, 1081.340],
  ["TopMetal2", 3754.560, 1081.340],
  ["TopMetal2", 10.080, 1141.340],
  ["TopMetal2", 3754.560, 1141.340],
  ["TopMetal2", 10.080, 1201.340],
  ["TopMetal2", 3754.560, 1201.340],
  ["TopMetal2", 10.080, 1261.340],
  ["TopMetal2", 3754.560, 1261.340],
  ["TopMetal2", 10.080, 1321.340],
  ["TopMetal2", 3754.560, 1321.340],
  ["TopMetal2", 10.080, 1381.340],
  ["TopMetal2", 3754.560, 1381.340],
  ["TopMetal2", 10.080, 1441.340],
  ["TopMetal2", 3754.560, 1441.340],
  ["TopMetal2", 10.080, 1501.340],
  ["TopMetal2", 3754.560, 1501.340],
  ["TopMetal2", 10.080, 1561.340],
  ["TopMetal2", 3754.560, 1561.340],
]
sources.VSS = [
  ["TopMetal2", 10.080, 31.340],
  ["TopMetal2", 3754.560, 31.340],
  ["TopMetal2", 10.080, 91.340],
  ["TopMetal2", 3754.560, 91.340],
  ["TopMetal2", 10.080, 151.340],
  ["TopMetal2", 3754.560, 151.340],
  ["TopMetal2", 10.080, 211.340],
  ["TopMetal2", 3754.560, 211.340],
  ["TopMetal2", 10.080, 271.340],
  ["TopMetal2", 3754.560, 271.340],
  ["TopMetal2", 10.080, 331.340],
  ["TopMetal2", 3754.560, 331.340],
  ["TopMetal2", 10.080, 391.340],
  ["TopMetal2", 3754.560, 391.340],
  ["TopMetal2", 10.080, 451.340],
  ["TopMetal2", 3754.560, 451.340],
  ["TopMetal2", 10.080, 511.340],
  ["TopMetal2", 3754.560, 511.340],
  ["TopMetal2", 10.080, 571.340],
  ["TopMetal2", 3754.560, 571.340],
  ["TopMetal2", 10.080, 631.340],
  ["TopMetal2", 3754.560, 631.340],
  ["TopMetal2", 10.080, 691.340],
  ["TopMetal2", 3754.560, 691.340],
  ["TopMetal2", 10.080, 751.340],
  ["TopMetal2", 3754.560, 751.340],
  ["TopMetal2", 10.080, 811.340],
  ["TopMetal2", 3754.560, 811.340],
  ["TopMetal2", 10.080, 871.340],
  ["TopMetal2", 3754.560, 871.340],
  ["TopMetal2", 10.080, 931.340],
  ["TopMetal2", 3754.560, 931.340],
  ["TopMetal2", 10.080, 991.340],
  ["TopMetal2", 3754.560, 991.340],
  ["TopMetal2", 10.080, 1051.340],
  ["TopMetal2", 3754.560, 1051.340],
  ["TopMetal2", 10.080, 1111.340],
  ["TopMetal2", 3754.560, 1111.340],
  ["TopMetal2", 10.080, 1171.340],
  ["TopMetal2", 3754.560, 1171.340],
  ["TopMetal2", 10.080, 1231.340],
  ["TopMetal2", 3754.560, 1231.340],
  ["TopMetal2", 10.080, 1291.340],
  ["TopMetal2", 3754.560, 1291.340],
  ["TopMetal2", 10.080, 1351.340],
  ["TopMetal2", 3754.560, 1351.340],
  ["TopMetal2", 10.080, 1411.340],
  ["TopMetal2", 3754.560, 1411.340],
  ["TopMetal2", 10.080, 1471.340],
  ["TopMetal2", 3754.560, 1471.340],
  ["TopMetal2", 10.080, 1531.340],
  ["TopMetal2", 3754.560, 1531.340],
]
