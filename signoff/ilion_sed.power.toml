# IR-drop feed points, written by scripts/power_sources.tcl from ilion_sed.odb
# The chip's TopMetal2 straps are taken as horizontal every 100.8 um. Do not edit by hand.
[power]
sources.VDD = [
  ["TopMetal1", 2908.08, 61.74],
  ["TopMetal1", 2908.08, 162.54],
  ["TopMetal1", 2908.08, 263.34],
  ["TopMetal1", 2908.08, 364.14],
  ["TopMetal1", 2908.08, 464.94],
  ["TopMetal1", 2908.08, 565.74],
  ["TopMetal1", 2908.08, 666.54],
  ["TopMetal1", 2908.08, 767.34],
  ["TopMetal1", 2908.08, 868.14],
  ["TopMetal1", 2908.08, 968.94],
  ["TopMetal1", 2908.08, 1069.74],
  ["TopMetal1", 2908.08, 1170.54],
  ["TopMetal1", 2908.08, 1271.34],
  ["TopMetal1", 2908.08, 1372.14],
  ["TopMetal1", 2908.08, 1472.94],
  ["TopMetal1", 2908.08, 1573.74],
  ["TopMetal1", 2908.08, 1674.54],
  ["TopMetal1", 2908.08, 1775.34],
  ["TopMetal1", 2908.08, 1876.14],
  ["TopMetal1", 2908.08, 1976.94],
  ["TopMetal1", 2908.08, 2077.74],
  ["TopMetal1", 2908.08, 2178.54],
  ["TopMetal1", 2807.28, 61.74],
  ["TopMetal1", 2807.28, 162.54],
  ["TopMetal1", 2807.28, 263.34],
  ["TopMetal1", 2807.28, 364.14],
  ["TopMetal1", 2807.28, 464.94],
  ["TopMetal1", 2807.28, 565.74],
  ["TopMetal1", 2807.28, 666.54],
  ["TopMetal1", 2807.28, 767.34],
  ["TopMetal1", 2807.28, 868.14],
  ["TopMetal1", 2807.28, 968.94],
  ["TopMetal1", 2807.28, 1069.74],
  ["TopMetal1", 2807.28, 1170.54],
  ["TopMetal1", 2807.28, 1271.34],
  ["TopMetal1", 2807.28, 1372.14],
  ["TopMetal1", 2807.28, 1472.94],
  ["TopMetal1", 2807.28, 1573.74],
  ["TopMetal1", 2807.28, 1674.54],
  ["TopMetal1", 2807.28, 1775.34],
  ["TopMetal1", 2807.28, 1876.14],
  ["TopMetal1", 2807.28, 1976.94],
  ["TopMetal1", 2807.28, 2077.74],
  ["TopMetal1", 2807.28, 2178.54],
  ["TopMetal1", 2706.48, 61.74],
  ["TopMetal1", 2706.48, 162.54],
  ["TopMetal1", 2706.48, 263.34],
  ["TopMetal1", 2706.48, 364.14],
  ["TopMetal1", 2706.48, 464.94],
  ["TopMetal1", 2706.48, 565.74],
  ["TopMetal1", 2706.48, 666.54],
  ["TopMetal1", 2706.48, 767.34],
  ["TopMetal1", 2706.48, 868.14],
  ["TopMetal1", 2706.48, 968.94],
  ["TopMetal1", 2706.48, 1069.74],
  ["TopMetal1", 2706.48, 1170.54],
  ["TopMetal1", 2706.48, 1271.34],
  ["TopMetal1", 2706.48, 1372.14],
  ["TopMetal1", 2706.48, 1472.94],
  ["TopMetal1", 2706.48, 1573.74],
  ["TopMetal1", 2706.48, 1674.54],
  ["TopMetal1", 2706.48, 1775.34],
  ["TopMetal1", 2706.48, 1876.14],
  ["TopMetal1", 2706.48, 1976.94],
  ["TopMetal1", 2706.48, 2077.74],
  ["TopMetal1", 2706.48, 2178.54],
  ["TopMetal1", 2605.68, 61.74],
  ["TopMetal1", 2605.68, 162.54],
  ["TopMetal1", 2605.68, 263.34],
  ["TopMetal1", 2605.68, 364.14],
  ["TopMetal1", 2605.68, 464.94],
  ["TopMetal1", 2605.68, 565.74],
  ["TopMetal1", 2605.68, 666.54],
  ["TopMetal1", 2605.68, 767.34],
  ["TopMetal1", 2605.68, 868.14],
  ["TopMetal1", 2605.68, 968.94],
  ["TopMetal1", 2605.68, 1069.74],
  ["TopMetal1", 2605.68, 1170.54],
  ["TopMetal1", 2605.68, 1271.34],
  ["TopMetal1", 2605.68, 1372.14],
  ["TopMetal1", 2605.68, 1472.94],
  ["TopMetal1", 2605.68, 1573.74],
  ["TopMetal1", 2605.68, 1674.54],
  ["TopMetal1", 2605.68, 1775.34],
  ["TopMetal1", 2605.68, 1876.14],
  ["TopMetal1", 2605.68, 1976.94],
  ["TopMetal1", 2605.68, 2077.74],
  ["TopMetal1", 2605.68, 2178.54],
  ["TopMetal1", 2504.88, 61.74],
  ["TopMetal1", 2504.88, 162.54],
  ["TopMetal1", 2504.88, 263.34],
  ["TopMetal1", 2504.88, 364.14],
  ["TopMetal1", 2504.88, 464.94],
  ["TopMetal1", 2504.88, 565.74],
  ["TopMetal1", 2504.88, 666.54],
  ["TopMetal1", 2504.88, 767.34],
  ["TopMetal1", 2504.88, 868.14],
  ["TopMetal1", 2504.88, 968.94],
  ["TopMetal1", 2504.88, 1069.74],
  ["TopMetal1", 2504.88, 1170.54],
  ["TopMetal1", 2504.88, 1271.34],
  ["TopMetal1", 2504.88, 1372.14],
  ["TopMetal1", 2504.88, 1472.94],
  ["TopMetal1", 2504.88, 1573.74],
  ["TopMetal1", 2504.88, 1674.54],
  ["TopMetal1", 2504.88, 1775.34],
  ["TopMetal1", 2504.88, 1876.14],
  ["TopMetal1", 2504.88, 1976.94],
  ["TopMetal1", 2504.88, 2077.74],
  ["TopMetal1", 2504.88, 2178.54],
  ["TopMetal1", 2404.08, 61.74],
  ["TopMetal1", 2404.08, 162.54],
  ["TopMetal1", 2404.08, 263.34],
  ["TopMetal1", 2404.08, 364.14],
  ["TopMetal1", 2404.08, 464.94],
  ["TopMetal1", 2404.08, 565.74],
  ["TopMetal1", 2404.08, 666.54],
  ["TopMetal1", 2404.08, 767.34],
  ["TopMetal1", 2404.08, 868.14],
  ["TopMetal1", 2404.08, 968.94],
  ["TopMetal1", 2404.08, 1069.74],
  ["TopMetal1", 2404.08, 1170.54],
  ["TopMetal1", 2404.08, 1271.34],
  ["TopMetal1", 2404.08, 1372.14],
  ["TopMetal1", 2404.08, 1472.94],
  ["TopMetal1", 2404.08, 1573.74],
  ["TopMetal1", 2404.08, 1674.54],
  ["TopMetal1", 2404.08, 1775.34],
  ["TopMetal1", 2404.08, 1876.14],
  ["TopMetal1", 2404.08, 1976.94],
  ["TopMetal1", 2404.08, 2077.74],
  ["TopMetal1", 2404.08, 2178.54],
  ["TopMetal1", 2303.28, 61.74],
  ["TopMetal1", 2303.28, 162.54],
  ["TopMetal1", 2303.28, 263.34],
  ["TopMetal1", 2303.28, 364.14],
  ["TopMetal1", 2303.28, 464.94],
  ["TopMetal1", 2303.28, 565.74],
  ["TopMetal1", 2303.28, 666.54],
  ["TopMetal1", 2303.28, 767.34],
  ["TopMetal1", 2303.28, 868.14],
  ["TopMetal1", 2303.28, 968.94],
  ["TopMetal1", 2303.28, 1069.74],
  ["TopMetal1", 2303.28, 1170.54],
  ["TopMetal1", 2303.28, 1271.34],
  ["TopMetal1", 2303.28, 1372.14],
  ["TopMetal1", 2303.28, 1472.94],
  ["TopMetal1", 2303.28, 1573.74],
  ["TopMetal1", 2303.28, 1674.54],
  ["TopMetal1", 2303.28, 1775.34],
  ["TopMetal1", 2303.28, 1876.14],
  ["TopMetal1", 2303.28, 1976.94],
  ["TopMetal1", 2303.28, 2077.74],
  ["TopMetal1", 2303.28, 2178.54],
  ["TopMetal1", 2202.48, 61.74],
  ["TopMetal1", 2202.48, 162.54],
  ["TopMetal1", 2202.48, 263.34],
  ["TopMetal1", 2202.48, 364.14],
  ["TopMetal1", 2202.48, 464.94],
  ["TopMetal1", 2202.48, 565.74],
  ["TopMetal1", 2202.48, 666.54],
  ["TopMetal1", 2202.48, 767.34],
  ["TopMetal1", 2202.48, 868.14],
  ["TopMetal1", 2202.48, 968.94],
  ["TopMetal1", 2202.48, 1069.74],
  ["TopMetal1", 2202.48, 1170.54],
  ["TopMetal1", 2202.48, 1271.34],
  ["TopMetal1", 2202.48, 1372.14],
  ["TopMetal1", 2202.48, 1472.94],
  ["TopMetal1", 2202.48, 1573.74],
  ["TopMetal1", 2202.48, 1674.54],
  ["TopMetal1", 2202.48, 1775.34],
  ["TopMetal1", 2202.48, 1876.14],
  ["TopMetal1", 2202.48, 1976.94],
  ["TopMetal1", 2202.48, 2077.74],
  ["TopMetal1", 2202.48, 2178.54],
  ["TopMetal1", 2101.68, 61.74],
  ["TopMetal1", 2101.68, 162.54],
  ["TopMetal1", 2101.68, 263.34],
  ["TopMetal1", 2101.68, 364.14],
  ["TopMetal1", 2101.68, 464.94],
  ["TopMetal1", 2101.68, 565.74],
  ["TopMetal1", 2101.68, 666.54],
  ["TopMetal1", 2101.68, 767.34],
  ["TopMetal1", 2101.68, 868.14],
  ["TopMetal1", 2101.68, 968.94],
  ["TopMetal1", 2101.68, 1069.74],
  ["TopMetal1", 2101.68, 1170.54],
  ["TopMetal1", 2101.68, 1271.34],
  ["TopMetal1", 2101.68, 1372.14],
  ["TopMetal1", 2101.68, 1472.94],
  ["TopMetal1", 2101.68, 1573.74],
  ["TopMetal1", 2101.68, 1674.54],
  ["TopMetal1", 2101.68, 1775.34],
  ["TopMetal1", 2101.68, 1876.14],
  ["TopMetal1", 2101.68, 1976.94],
  ["TopMetal1", 2101.68, 2077.74],
  ["TopMetal1", 2101.68, 2178.54],
  ["TopMetal1", 2000.88, 61.74],
  ["TopMetal1", 2000.88, 162.54],
  ["TopMetal1", 2000.88, 263.34],
  ["TopMetal1", 2000.88, 364.14],
  ["TopMetal1", 2000.88, 464.94],
  ["TopMetal1", 2000.88, 565.74],
  ["TopMetal1", 2000.88, 666.54],
  ["TopMetal1", 2000.88, 767.34],
  ["TopMetal1", 2000.88, 868.14],
  ["TopMetal1", 2000.88, 968.94],
  ["TopMetal1", 2000.88, 1069.74],
  ["TopMetal1", 2000.88, 1170.54],
  ["TopMetal1", 2000.88, 1271.34],
  ["TopMetal1", 2000.88, 1372.14],
  ["TopMetal1", 2000.88, 1472.94],
  ["TopMetal1", 2000.88, 1573.74],
  ["TopMetal1", 2000.88, 1674.54],
  ["TopMetal1", 2000.88, 1775.34],
  ["TopMetal1", 2000.88, 1876.14],
  ["TopMetal1", 2000.88, 1976.94],
  ["TopMetal1", 2000.88, 2077.74],
  ["TopMetal1", 2000.88, 2178.54],
  ["TopMetal1", 1900.08, 61.74],
  ["TopMetal1", 1900.08, 162.54],
  ["TopMetal1", 1900.08, 263.34],
  ["TopMetal1", 1900.08, 364.14],
  ["TopMetal1", 1900.08, 464.94],
  ["TopMetal1", 1900.08, 565.74],
  ["TopMetal1", 1900.08, 666.54],
  ["TopMetal1", 1900.08, 767.34],
  ["TopMetal1", 1900.08, 868.14],
  ["TopMetal1", 1900.08, 968.94],
  ["TopMetal1", 1900.08, 1069.74],
  ["TopMetal1", 1900.08, 1170.54],
  ["TopMetal1", 1900.08, 1271.34],
  ["TopMetal1", 1900.08, 1372.14],
  ["TopMetal1", 1900.08, 1472.94],
  ["TopMetal1", 1900.08, 1573.74],
  ["TopMetal1", 1900.08, 1674.54],
  ["TopMetal1", 1900.08, 1775.34],
  ["TopMetal1", 1900.08, 1876.14],
  ["TopMetal1", 1900.08, 1976.94],
  ["TopMetal1", 1900.08, 2077.74],
  ["TopMetal1", 1900.08, 2178.54],
  ["TopMetal1", 1799.28, 61.74],
  ["TopMetal1", 1799.28, 162.54],
  ["TopMetal1", 1799.28, 263.34],
  ["TopMetal1", 1799.28, 364.14],
  ["TopMetal1", 1799.28, 464.94],
  ["TopMetal1", 1799.28, 565.74],
  ["TopMetal1", 1799.28, 666.54],
  ["TopMetal1", 1799.28, 767.34],
  ["TopMetal1", 1799.28, 868.14],
  ["TopMetal1", 1799.28, 968.94],
  ["TopMetal1", 1799.28, 1069.74],
  ["TopMetal1", 1799.28, 1170.54],
  ["TopMetal1", 1799.28, 1271.34],
  ["TopMetal1", 1799.28, 1372.14],
  ["TopMetal1", 1799.28, 1472.94],
  ["TopMetal1", 1799.28, 1573.74],
  ["TopMetal1", 1799.28, 1674.54],
  ["TopMetal1", 1799.28, 1775.34],
  ["TopMetal1", 1799.28, 1876.14],
  ["TopMetal1", 1799.28, 1976.94],
  ["TopMetal1", 1799.28, 2077.74],
  ["TopMetal1", 1799.28, 2178.54],
  ["TopMetal1", 1698.48, 61.74],
  ["TopMetal1", 1698.48, 162.54],
  ["TopMetal1", 1698.48, 263.34],
  ["TopMetal1", 1698.48, 364.14],
  ["TopMetal1", 1698.48, 464.94],
  ["TopMetal1", 1698.48, 565.74],
  ["TopMetal1", 1698.48, 666.54],
  ["TopMetal1", 1698.48, 767.34],
  ["TopMetal1", 1698.48, 868.14],
  ["TopMetal1", 1698.48, 968.94],
  ["TopMetal1", 1698.48, 1069.74],
  ["TopMetal1", 1698.48, 1170.54],
  ["TopMetal1", 1698.48, 1271.34],
  ["TopMetal1", 1698.48, 1372.14],
  ["TopMetal1", 1698.48, 1472.94],
  ["TopMetal1", 1698.48, 1573.74],
  ["TopMetal1", 1698.48, 1674.54],
  ["TopMetal1", 1698.48, 1775.34],
  ["TopMetal1", 1698.48, 1876.14],
  ["TopMetal1", 1698.48, 1976.94],
  ["TopMetal1", 1698.48, 2077.74],
  ["TopMetal1", 1698.48, 2178.54],
  ["TopMetal1", 1597.68, 61.74],
  ["TopMetal1", 1597.68, 162.54],
  ["TopMetal1", 1597.68, 263.34],
  ["TopMetal1", 1597.68, 364.14],
  ["TopMetal1", 1597.68, 464.94],
  ["TopMetal1", 1597.68, 565.74],
  ["TopMetal1", 1597.68, 666.54],
  ["TopMetal1", 1597.68, 767.34],
  ["TopMetal1", 1597.68, 868.14],
  ["TopMetal1", 1597.68, 968.94],
  ["TopMetal1", 1597.68, 1069.74],
  ["TopMetal1", 1597.68, 1170.54],
  ["TopMetal1", 1597.68, 1271.34],
  ["TopMetal1", 1597.68, 1372.14],
  ["TopMetal1", 1597.68, 1472.94],
  ["TopMetal1", 1597.68, 1573.74],
  ["TopMetal1", 1597.68, 1674.54],
  ["TopMetal1", 1597.68, 1775.34],
  ["TopMetal1", 1597.68, 1876.14],
  ["TopMetal1", 1597.68, 1976.94],
  ["TopMetal1", 1597.68, 2077.74],
  ["TopMetal1", 1597.68, 2178.54],
  ["TopMetal1", 1496.88, 61.74],
  ["TopMetal1", 1496.88, 162.54],
  ["TopMetal1", 1496.88, 263.34],
  ["TopMetal1", 1496.88, 364.14],
  ["TopMetal1", 1496.88, 464.94],
  ["TopMetal1", 1496.88, 565.74],
  ["TopMetal1", 1496.88, 666.54],
  ["TopMetal1", 1496.88, 767.34],
  ["TopMetal1", 1496.88, 868.14],
  ["TopMetal1", 1496.88, 968.94],
  ["TopMetal1", 1496.88, 1069.74],
  ["TopMetal1", 1496.88, 1170.54],
  ["TopMetal1", 1496.88, 1271.34],
  ["TopMetal1", 1496.88, 1372.14],
  ["TopMetal1", 1496.88, 1472.94],
  ["TopMetal1", 1496.88, 1573.74],
  ["TopMetal1", 1496.88, 1674.54],
  ["TopMetal1", 1496.88, 1775.34],
  ["TopMetal1", 1496.88, 1876.14],
  ["TopMetal1", 1496.88, 1976.94],
  ["TopMetal1", 1496.88, 2077.74],
  ["TopMetal1", 1496.88, 2178.54],
  ["TopMetal1", 1396.08, 61.74],
  ["TopMetal1", 1396.08, 162.54],
  ["TopMetal1", 1396.08, 263.34],
  ["TopMetal1", 1396.08, 364.14],
  ["TopMetal1", 1396.08, 464.94],
  ["TopMetal1", 1396.08, 565.74],
  ["TopMetal1", 1396.08, 666.54],
  ["TopMetal1", 1396.08, 767.34],
  ["TopMetal1", 1396.08, 868.14],
  ["TopMetal1", 1396.08, 968.94],
  ["TopMetal1", 1396.08, 1069.74],
  ["TopMetal1", 1396.08, 1170.54],
  ["TopMetal1", 1396.08, 1271.34],
  ["TopMetal1", 1396.08, 1372.14],
  ["TopMetal1", 1396.08, 1472.94],
  ["TopMetal1", 1396.08, 1573.74],
  ["TopMetal1", 1396.08, 1674.54],
  ["TopMetal1", 1396.08, 1775.34],
  ["TopMetal1", 1396.08, 1876.14],
  ["TopMetal1", 1396.08, 1976.94],
  ["TopMetal1", 1396.08, 2077.74],
  ["TopMetal1", 1396.08, 2178.54],
  ["TopMetal1", 1295.28, 61.74],
  ["TopMetal1", 1295.28, 162.54],
  ["TopMetal1", 1295.28, 263.34],
  ["TopMetal1", 1295.28, 364.14],
  ["TopMetal1", 1295.28, 464.94],
  ["TopMetal1", 1295.28, 565.74],
  ["TopMetal1", 1295.28, 666.54],
  ["TopMetal1", 1295.28, 767.34],
  ["TopMetal1", 1295.28, 868.14],
  ["TopMetal1", 1295.28, 968.94],
  ["TopMetal1", 1295.28, 1069.74],
  ["TopMetal1", 1295.28, 1170.54],
  ["TopMetal1", 1295.28, 1271.34],
  ["TopMetal1", 1295.28, 1372.14],
  ["TopMetal1", 1295.28, 1472.94],
  ["TopMetal1", 1295.28, 1573.74],
  ["TopMetal1", 1295.28, 1674.54],
  ["TopMetal1", 1295.28, 1775.34],
  ["TopMetal1", 1295.28, 1876.14],
  ["TopMetal1", 1295.28, 1976.94],
  ["TopMetal1", 1295.28, 2077.74],
  ["TopMetal1", 1295.28, 2178.54],
  ["TopMetal1", 1194.48, 61.74],
  ["TopMetal1", 1194.48, 162.54],
  ["TopMetal1", 1194.48, 263.34],
  ["TopMetal1", 1194.48, 364.14],
  ["TopMetal1", 1194.48, 464.94],
  ["TopMetal1", 1194.48, 565.74],
  ["TopMetal1", 1194.48, 666.54],
  ["TopMetal1", 1194.48, 767.34],
  ["TopMetal1", 1194.48, 868.14],
  ["TopMetal1", 1194.48, 968.94],
  ["TopMetal1", 1194.48, 1069.74],
  ["TopMetal1", 1194.48, 1170.54],
  ["TopMetal1", 1194.48, 1271.34],
  ["TopMetal1", 1194.48, 1372.14],
  ["TopMetal1", 1194.48, 1472.94],
  ["TopMetal1", 1194.48, 1573.74],
  ["TopMetal1", 1194.48, 1674.54],
  ["TopMetal1", 1194.48, 1775.34],
  ["TopMetal1", 1194.48, 1876.14],
  ["TopMetal1", 1194.48, 1976.94],
  ["TopMetal1", 1194.48, 2077.74],
  ["TopMetal1", 1194.48, 2178.54],
  ["TopMetal1", 1093.68, 61.74],
  ["TopMetal1", 1093.68, 162.54],
  ["TopMetal1", 1093.68, 263.34],
  ["TopMetal1", 1093.68, 364.14],
  ["TopMetal1", 1093.68, 464.94],
  ["TopMetal1", 1093.68, 565.74],
  ["TopMetal1", 1093.68, 666.54],
  ["TopMetal1", 1093.68, 767.34],
  ["TopMetal1", 1093.68, 868.14],
  ["TopMetal1", 1093.68, 968.94],
  ["TopMetal1", 1093.68, 1069.74],
  ["TopMetal1", 1093.68, 1170.54],
  ["TopMetal1", 1093.68, 1271.34],
  ["TopMetal1", 1093.68, 1372.14],
  ["TopMetal1", 1093.68, 1472.94],
  ["TopMetal1", 1093.68, 1573.74],
  ["TopMetal1", 1093.68, 1674.54],
  ["TopMetal1", 1093.68, 1775.34],
  ["TopMetal1", 1093.68, 1876.14],
  ["TopMetal1", 1093.68, 1976.94],
  ["TopMetal1", 1093.68, 2077.74],
  ["TopMetal1", 1093.68, 2178.54],
  ["TopMetal1", 992.88, 61.74],
  ["TopMetal1", 992.88, 162.54],
  ["TopMetal1", 992.88, 263.34],
  ["TopMetal1", 992.88, 364.14],
  ["TopMetal1", 992.88, 464.94],
  ["TopMetal1", 992.88, 565.74],
  ["TopMetal1", 992.88, 666.54],
  ["TopMetal1", 992.88, 767.34],
  ["TopMetal1", 992.88, 868.14],
  ["TopMetal1", 992.88, 968.94],
  ["TopMetal1", 992.88, 1069.74],
  ["TopMetal1", 992.88, 1170.54],
  ["TopMetal1", 992.88, 1271.34],
  ["TopMetal1", 992.88, 1372.14],
  ["TopMetal1", 992.88, 1472.94],
  ["TopMetal1", 992.88, 1573.74],
  ["TopMetal1", 992.88, 1674.54],
  ["TopMetal1", 992.88, 1775.34],
  ["TopMetal1", 992.88, 1876.14],
  ["TopMetal1", 992.88, 1976.94],
  ["TopMetal1", 992.88, 2077.74],
  ["TopMetal1", 992.88, 2178.54],
  ["TopMetal1", 892.08, 767.34],
  ["TopMetal1", 892.08, 868.14],
  ["TopMetal1", 892.08, 968.94],
  ["TopMetal1", 892.08, 1069.74],
  ["TopMetal1", 892.08, 1170.54],
  ["TopMetal1", 892.08, 1271.34],
  ["TopMetal1", 892.08, 1372.14],
  ["TopMetal1", 892.08, 1472.94],
  ["TopMetal1", 892.08, 1573.74],
  ["TopMetal1", 892.08, 1674.54],
  ["TopMetal1", 892.08, 1775.34],
  ["TopMetal1", 892.08, 1876.14],
  ["TopMetal1", 892.08, 1976.94],
  ["TopMetal1", 892.08, 2077.74],
  ["TopMetal1", 892.08, 2178.54],
  ["TopMetal1", 791.28, 767.34],
  ["TopMetal1", 791.28, 868.14],
  ["TopMetal1", 791.28, 968.94],
  ["TopMetal1", 791.28, 1069.74],
  ["TopMetal1", 791.28, 1170.54],
  ["TopMetal1", 791.28, 1271.34],
  ["TopMetal1", 791.28, 1372.14],
  ["TopMetal1", 791.28, 1472.94],
  ["TopMetal1", 791.28, 1573.74],
  ["TopMetal1", 791.28, 1674.54],
  ["TopMetal1", 791.28, 1775.34],
  ["TopMetal1", 791.28, 1876.14],
  ["TopMetal1", 791.28, 1976.94],
  ["TopMetal1", 791.28, 2077.74],
  ["TopMetal1", 791.28, 2178.54],
  ["TopMetal1", 690.48, 767.34],
  ["TopMetal1", 690.48, 868.14],
  ["TopMetal1", 690.48, 968.94],
  ["TopMetal1", 690.48, 1069.74],
  ["TopMetal1", 690.48, 1170.54],
  ["TopMetal1", 690.48, 1271.34],
  ["TopMetal1", 690.48, 1372.14],
  ["TopMetal1", 690.48, 1472.94],
  ["TopMetal1", 690.48, 1573.74],
  ["TopMetal1", 690.48, 1674.54],
  ["TopMetal1", 690.48, 1775.34],
  ["TopMetal1", 690.48, 1876.14],
  ["TopMetal1", 690.48, 1976.94],
  ["TopMetal1", 690.48, 2077.74],
  ["TopMetal1", 690.48, 2178.54],
  ["TopMetal1", 589.68, 767.34],
  ["TopMetal1", 589.68, 868.14],
  ["TopMetal1", 589.68, 968.94],
  ["TopMetal1", 589.68, 1069.74],
  ["TopMetal1", 589.68, 1170.54],
  ["TopMetal1", 589.68, 1271.34],
  ["TopMetal1", 589.68, 1372.14],
  ["TopMetal1", 589.68, 1472.94],
  ["TopMetal1", 589.68, 1573.74],
  ["TopMetal1", 589.68, 1674.54],
  ["TopMetal1", 589.68, 1775.34],
  ["TopMetal1", 589.68, 1876.14],
  ["TopMetal1", 589.68, 1976.94],
  ["TopMetal1", 589.68, 2077.74],
  ["TopMetal1", 589.68, 2178.54],
  ["TopMetal1", 488.88, 767.34],
  ["TopMetal1", 488.88, 868.14],
  ["TopMetal1", 488.88, 968.94],
  ["TopMetal1", 488.88, 1069.74],
  ["TopMetal1", 488.88, 1170.54],
  ["TopMetal1", 488.88, 1271.34],
  ["TopMetal1", 488.88, 1372.14],
  ["TopMetal1", 488.88, 1472.94],
  ["TopMetal1", 488.88, 1573.74],
  ["TopMetal1", 488.88, 1674.54],
  ["TopMetal1", 488.88, 1775.34],
  ["TopMetal1", 488.88, 1876.14],
  ["TopMetal1", 488.88, 1976.94],
  ["TopMetal1", 488.88, 2077.74],
  ["TopMetal1", 488.88, 2178.54],
  ["TopMetal1", 388.08, 767.34],
  ["TopMetal1", 388.08, 868.14],
  ["TopMetal1", 388.08, 968.94],
  ["TopMetal1", 388.08, 1069.74],
  ["TopMetal1", 388.08, 1170.54],
  ["TopMetal1", 388.08, 1271.34],
  ["TopMetal1", 388.08, 1372.14],
  ["TopMetal1", 388.08, 1472.94],
  ["TopMetal1", 388.08, 1573.74],
  ["TopMetal1", 388.08, 1674.54],
  ["TopMetal1", 388.08, 1775.34],
  ["TopMetal1", 388.08, 1876.14],
  ["TopMetal1", 388.08, 1976.94],
  ["TopMetal1", 388.08, 2077.74],
  ["TopMetal1", 388.08, 2178.54],
  ["TopMetal1", 287.28, 767.34],
  ["TopMetal1", 287.28, 868.14],
  ["TopMetal1", 287.28, 968.94],
  ["TopMetal1", 287.28, 1069.74],
  ["TopMetal1", 287.28, 1170.54],
  ["TopMetal1", 287.28, 1271.34],
  ["TopMetal1", 287.28, 1372.14],
  ["TopMetal1", 287.28, 1472.94],
  ["TopMetal1", 287.28, 1573.74],
  ["TopMetal1", 287.28, 1674.54],
  ["TopMetal1", 287.28, 1775.34],
  ["TopMetal1", 287.28, 1876.14],
  ["TopMetal1", 287.28, 1976.94],
  ["TopMetal1", 287.28, 2077.74],
  ["TopMetal1", 287.28, 2178.54],
  ["TopMetal1", 186.48, 767.34],
  ["TopMetal1", 186.48, 868.14],
  ["TopMetal1", 186.48, 968.94],
  ["TopMetal1", 186.48, 1069.74],
  ["TopMetal1", 186.48, 1170.54],
  ["TopMetal1", 186.48, 1271.34],
  ["TopMetal1", 186.48, 1372.14],
  ["TopMetal1", 186.48, 1472.94],
  ["TopMetal1", 186.48, 1573.74],
  ["TopMetal1", 186.48, 1674.54],
  ["TopMetal1", 186.48, 1775.34],
  ["TopMetal1", 186.48, 1876.14],
  ["TopMetal1", 186.48, 1976.94],
  ["TopMetal1", 186.48, 2077.74],
  ["TopMetal1", 186.48, 2178.54],
  ["TopMetal1", 85.68, 767.34],
  ["TopMetal1", 85.68, 868.14],
  ["TopMetal1", 85.68, 968.94],
  ["TopMetal1", 85.68, 1069.74],
  ["TopMetal1", 85.68, 1170.54],
  ["TopMetal1", 85.68, 1271.34],
  ["TopMetal1", 85.68, 1372.14],
  ["TopMetal1", 85.68, 1472.94],
  ["TopMetal1", 85.68, 1573.74],
  ["TopMetal1", 85.68, 1674.54],
  ["TopMetal1", 85.68, 1775.34],
  ["TopMetal1", 85.68, 1876.14],
  ["TopMetal1", 85.68, 1976.94],
  ["TopMetal1", 85.68, 2077.74],
  ["TopMetal1", 85.68, 2178.54],
]
sources.VSS = [
  ["TopMetal1", 2857.68, 61.74],
  ["TopMetal1", 2857.68, 162.54],
  ["TopMetal1", 2857.68, 263.34],
  ["TopMetal1", 2857.68, 364.14],
  ["TopMetal1", 2857.68, 464.94],
  ["TopMetal1", 2857.68, 565.74],
  ["TopMetal1", 2857.68, 666.54],
  ["TopMetal1", 2857.68, 767.34],
  ["TopMetal1", 2857.68, 868.14],
  ["TopMetal1", 2857.68, 968.94],
  ["TopMetal1", 2857.68, 1069.74],
  ["TopMetal1", 2857.68, 1170.54],
  ["TopMetal1", 2857.68, 1271.34],
  ["TopMetal1", 2857.68, 1372.14],
  ["TopMetal1", 2857.68, 1472.94],
  ["TopMetal1", 2857.68, 1573.74],
  ["TopMetal1", 2857.68, 1674.54],
  ["TopMetal1", 2857.68, 1775.34],
  ["TopMetal1", 2857.68, 1876.14],
  ["TopMetal1", 2857.68, 1976.94],
  ["TopMetal1", 2857.68, 2077.74],
  ["TopMetal1", 2857.68, 2178.54],
  ["TopMetal1", 2756.88, 61.74],
  ["TopMetal1", 2756.88, 162.54],
  ["TopMetal1", 2756.88, 263.34],
  ["TopMetal1", 2756.88, 364.14],
  ["TopMetal1", 2756.88, 464.94],
  ["TopMetal1", 2756.88, 565.74],
  ["TopMetal1", 2756.88, 666.54],
  ["TopMetal1", 2756.88, 767.34],
  ["TopMetal1", 2756.88, 868.14],
  ["TopMetal1", 2756.88, 968.94],
  ["TopMetal1", 2756.88, 1069.74],
  ["TopMetal1", 2756.88, 1170.54],
  ["TopMetal1", 2756.88, 1271.34],
  ["TopMetal1", 2756.88, 1372.14],
  ["TopMetal1", 2756.88, 1472.94],
  ["TopMetal1", 2756.88, 1573.74],
  ["TopMetal1", 2756.88, 1674.54],
  ["TopMetal1", 2756.88, 1775.34],
  ["TopMetal1", 2756.88, 1876.14],
  ["TopMetal1", 2756.88, 1976.94],
  ["TopMetal1", 2756.88, 2077.74],
  ["TopMetal1", 2756.88, 2178.54],
  ["TopMetal1", 2656.08, 61.74],
  ["TopMetal1", 2656.08, 162.54],
  ["TopMetal1", 2656.08, 263.34],
  ["TopMetal1", 2656.08, 364.14],
  ["TopMetal1", 2656.08, 464.94],
  ["TopMetal1", 2656.08, 565.74],
  ["TopMetal1", 2656.08, 666.54],
  ["TopMetal1", 2656.08, 767.34],
  ["TopMetal1", 2656.08, 868.14],
  ["TopMetal1", 2656.08, 968.94],
  ["TopMetal1", 2656.08, 1069.74],
  ["TopMetal1", 2656.08, 1170.54],
  ["TopMetal1", 2656.08, 1271.34],
  ["TopMetal1", 2656.08, 1372.14],
  ["TopMetal1", 2656.08, 1472.94],
  ["TopMetal1", 2656.08, 1573.74],
  ["TopMetal1", 2656.08, 1674.54],
  ["TopMetal1", 2656.08, 1775.34],
  ["TopMetal1", 2656.08, 1876.14],
  ["TopMetal1", 2656.08, 1976.94],
  ["TopMetal1", 2656.08, 2077.74],
  ["TopMetal1", 2656.08, 2178.54],
  ["TopMetal1", 2555.28, 61.74],
  ["TopMetal1", 2555.28, 162.54],
  ["TopMetal1", 2555.28, 263.34],
  ["TopMetal1", 2555.28, 364.14],
  ["TopMetal1", 2555.28, 464.94],
  ["TopMetal1", 2555.28, 565.74],
  ["TopMetal1", 2555.28, 666.54],
  ["TopMetal1", 2555.28, 767.34],
  ["TopMetal1", 2555.28, 868.14],
  ["TopMetal1", 2555.28, 968.94],
  ["TopMetal1", 2555.28, 1069.74],
  ["TopMetal1", 2555.28, 1170.54],
  ["TopMetal1", 2555.28, 1271.34],
  ["TopMetal1", 2555.28, 1372.14],
  ["TopMetal1", 2555.28, 1472.94],
  ["TopMetal1", 2555.28, 1573.74],
  ["TopMetal1", 2555.28, 1674.54],
  ["TopMetal1", 2555.28, 1775.34],
  ["TopMetal1", 2555.28, 1876.14],
  ["TopMetal1", 2555.28, 1976.94],
  ["TopMetal1", 2555.28, 2077.74],
  ["TopMetal1", 2555.28, 2178.54],
  ["TopMetal1", 2454.48, 61.74],
  ["TopMetal1", 2454.48, 162.54],
  ["TopMetal1", 2454.48, 263.34],
  ["TopMetal1", 2454.48, 364.14],
  ["TopMetal1", 2454.48, 464.94],
  ["TopMetal1", 2454.48, 565.74],
  ["TopMetal1", 2454.48, 666.54],
  ["TopMetal1", 2454.48, 767.34],
  ["TopMetal1", 2454.48, 868.14],
  ["TopMetal1", 2454.48, 968.94],
  ["TopMetal1", 2454.48, 1069.74],
  ["TopMetal1", 2454.48, 1170.54],
  ["TopMetal1", 2454.48, 1271.34],
  ["TopMetal1", 2454.48, 1372.14],
  ["TopMetal1", 2454.48, 1472.94],
  ["TopMetal1", 2454.48, 1573.74],
  ["TopMetal1", 2454.48, 1674.54],
  ["TopMetal1", 2454.48, 1775.34],
  ["TopMetal1", 2454.48, 1876.14],
  ["TopMetal1", 2454.48, 1976.94],
  ["TopMetal1", 2454.48, 2077.74],
  ["TopMetal1", 2454.48, 2178.54],
  ["TopMetal1", 2353.68, 61.74],
  ["TopMetal1", 2353.68, 162.54],
  ["TopMetal1", 2353.68, 263.34],
  ["TopMetal1", 2353.68, 364.14],
  ["TopMetal1", 2353.68, 464.94],
  ["TopMetal1", 2353.68, 565.74],
  ["TopMetal1", 2353.68, 666.54],
  ["TopMetal1", 2353.68, 767.34],
  ["TopMetal1", 2353.68, 868.14],
  ["TopMetal1", 2353.68, 968.94],
  ["TopMetal1", 2353.68, 1069.74],
  ["TopMetal1", 2353.68, 1170.54],
  ["TopMetal1", 2353.68, 1271.34],
  ["TopMetal1", 2353.68, 1372.14],
  ["TopMetal1", 2353.68, 1472.94],
  ["TopMetal1", 2353.68, 1573.74],
  ["TopMetal1", 2353.68, 1674.54],
  ["TopMetal1", 2353.68, 1775.34],
  ["TopMetal1", 2353.68, 1876.14],
  ["TopMetal1", 2353.68, 1976.94],
  ["TopMetal1", 2353.68, 2077.74],
  ["TopMetal1", 2353.68, 2178.54],
  ["TopMetal1", 2252.88, 61.74],
  ["TopMetal1", 2252.88, 162.54],
  ["TopMetal1", 2252.88, 263.34],
  ["TopMetal1", 2252.88, 364.14],
  ["TopMetal1", 2252.88, 464.94],
  ["TopMetal1", 2252.88, 565.74],
  ["TopMetal1", 2252.88, 666.54],
  ["TopMetal1", 2252.88, 767.34],
  ["TopMetal1", 2252.88, 868.14],
  ["TopMetal1", 2252.88, 968.94],
  ["TopMetal1", 2252.88, 1069.74],
  ["TopMetal1", 2252.88, 1170.54],
  ["TopMetal1", 2252.88, 1271.34],
  ["TopMetal1", 2252.88, 1372.14],
  ["TopMetal1", 2252.88, 1472.94],
  ["TopMetal1", 2252.88, 1573.74],
  ["TopMetal1", 2252.88, 1674.54],
  ["TopMetal1", 2252.88, 1775.34],
  ["TopMetal1", 2252.88, 1876.14],
  ["TopMetal1", 2252.88, 1976.94],
  ["TopMetal1", 2252.88, 2077.74],
  ["TopMetal1", 2252.88, 2178.54],
  ["TopMetal1", 2152.08, 61.74],
  ["TopMetal1", 2152.08, 162.54],
  ["TopMetal1", 2152.08, 263.34],
  ["TopMetal1", 2152.08, 364.14],
  ["TopMetal1", 2152.08, 464.94],
  ["TopMetal1", 2152.08, 565.74],
  ["TopMetal1", 2152.08, 666.54],
  ["TopMetal1", 2152.08, 767.34],
  ["TopMetal1", 2152.08, 868.14],
  ["TopMetal1", 2152.08, 968.94],
  ["TopMetal1", 2152.08, 1069.74],
  ["TopMetal1", 2152.08, 1170.54],
  ["TopMetal1", 2152.08, 1271.34],
  ["TopMetal1", 2152.08, 1372.14],
  ["TopMetal1", 2152.08, 1472.94],
  ["TopMetal1", 2152.08, 1573.74],
  ["TopMetal1", 2152.08, 1674.54],
  ["TopMetal1", 2152.08, 1775.34],
  ["TopMetal1", 2152.08, 1876.14],
  ["TopMetal1", 2152.08, 1976.94],
  ["TopMetal1", 2152.08, 2077.74],
  ["TopMetal1", 2152.08, 2178.54],
  ["TopMetal1", 2051.28, 61.74],
  ["TopMetal1", 2051.28, 162.54],
  ["TopMetal1", 2051.28, 263.34],
  ["TopMetal1", 2051.28, 364.14],
  ["TopMetal1", 2051.28, 464.94],
  ["TopMetal1", 2051.28, 565.74],
  ["TopMetal1", 2051.28, 666.54],
  ["TopMetal1", 2051.28, 767.34],
  ["TopMetal1", 2051.28, 868.14],
  ["TopMetal1", 2051.28, 968.94],
  ["TopMetal1", 2051.28, 1069.74],
  ["TopMetal1", 2051.28, 1170.54],
  ["TopMetal1", 2051.28, 1271.34],
  ["TopMetal1", 2051.28, 1372.14],
  ["TopMetal1", 2051.28, 1472.94],
  ["TopMetal1", 2051.28, 1573.74],
  ["TopMetal1", 2051.28, 1674.54],
  ["TopMetal1", 2051.28, 1775.34],
  ["TopMetal1", 2051.28, 1876.14],
  ["TopMetal1", 2051.28, 1976.94],
  ["TopMetal1", 2051.28, 2077.74],
  ["TopMetal1", 2051.28, 2178.54],
  ["TopMetal1", 1950.48, 61.74],
  ["TopMetal1", 1950.48, 162.54],
  ["TopMetal1", 1950.48, 263.34],
  ["TopMetal1", 1950.48, 364.14],
  ["TopMetal1", 1950.48, 464.94],
  ["TopMetal1", 1950.48, 565.74],
  ["TopMetal1", 1950.48, 666.54],
  ["TopMetal1", 1950.48, 767.34],
  ["TopMetal1", 1950.48, 868.14],
  ["TopMetal1", 1950.48, 968.94],
  ["TopMetal1", 1950.48, 1069.74],
  ["TopMetal1", 1950.48, 1170.54],
  ["TopMetal1", 1950.48, 1271.34],
  ["TopMetal1", 1950.48, 1372.14],
  ["TopMetal1", 1950.48, 1472.94],
  ["TopMetal1", 1950.48, 1573.74],
  ["TopMetal1", 1950.48, 1674.54],
  ["TopMetal1", 1950.48, 1775.34],
  ["TopMetal1", 1950.48, 1876.14],
  ["TopMetal1", 1950.48, 1976.94],
  ["TopMetal1", 1950.48, 2077.74],
  ["TopMetal1", 1950.48, 2178.54],
  ["TopMetal1", 1849.68, 61.74],
  ["TopMetal1", 1849.68, 162.54],
  ["TopMetal1", 1849.68, 263.34],
  ["TopMetal1", 1849.68, 364.14],
  ["TopMetal1", 1849.68, 464.94],
  ["TopMetal1", 1849.68, 565.74],
  ["TopMetal1", 1849.68, 666.54],
  ["TopMetal1", 1849.68, 767.34],
  ["TopMetal1", 1849.68, 868.14],
  ["TopMetal1", 1849.68, 968.94],
  ["TopMetal1", 1849.68, 1069.74],
  ["TopMetal1", 1849.68, 1170.54],
  ["TopMetal1", 1849.68, 1271.34],
  ["TopMetal1", 1849.68, 1372.14],
  ["TopMetal1", 1849.68, 1472.94],
  ["TopMetal1", 1849.68, 1573.74],
  ["TopMetal1", 1849.68, 1674.54],
  ["TopMetal1", 1849.68, 1775.34],
  ["TopMetal1", 1849.68, 1876.14],
  ["TopMetal1", 1849.68, 1976.94],
  ["TopMetal1", 1849.68, 2077.74],
  ["TopMetal1", 1849.68, 2178.54],
  ["TopMetal1", 1748.88, 61.74],
  ["TopMetal1", 1748.88, 162.54],
  ["TopMetal1", 1748.88, 263.34],
  ["TopMetal1", 1748.88, 364.14],
  ["TopMetal1", 1748.88, 464.94],
  ["TopMetal1", 1748.88, 565.74],
  ["TopMetal1", 1748.88, 666.54],
  ["TopMetal1", 1748.88, 767.34],
  ["TopMetal1", 1748.88, 868.14],
  ["TopMetal1", 1748.88, 968.94],
  ["TopMetal1", 1748.88, 1069.74],
  ["TopMetal1", 1748.88, 1170.54],
  ["TopMetal1", 1748.88, 1271.34],
  ["TopMetal1", 1748.88, 1372.14],
  ["TopMetal1", 1748.88, 1472.94],
  ["TopMetal1", 1748.88, 1573.74],
  ["TopMetal1", 1748.88, 1674.54],
  ["TopMetal1", 1748.88, 1775.34],
  ["TopMetal1", 1748.88, 1876.14],
  ["TopMetal1", 1748.88, 1976.94],
  ["TopMetal1", 1748.88, 2077.74],
  ["TopMetal1", 1748.88, 2178.54],
  ["TopMetal1", 1648.08, 61.74],
  ["TopMetal1", 1648.08, 162.54],
  ["TopMetal1", 1648.08, 263.34],
  ["TopMetal1", 1648.08, 364.14],
  ["TopMetal1", 1648.08, 464.94],
  ["TopMetal1", 1648.08, 565.74],
  ["TopMetal1", 1648.08, 666.54],
  ["TopMetal1", 1648.08, 767.34],
  ["TopMetal1", 1648.08, 868.14],
  ["TopMetal1", 1648.08, 968.94],
  ["TopMetal1", 1648.08, 1069.74],
  ["TopMetal1", 1648.08, 1170.54],
  ["TopMetal1", 1648.08, 1271.34],
  ["TopMetal1", 1648.08, 1372.14],
  ["TopMetal1", 1648.08, 1472.94],
  ["TopMetal1", 1648.08, 1573.74],
  ["TopMetal1", 1648.08, 1674.54],
  ["TopMetal1", 1648.08, 1775.34],
  ["TopMetal1", 1648.08, 1876.14],
  ["TopMetal1", 1648.08, 1976.94],
  ["TopMetal1", 1648.08, 2077.74],
  ["TopMetal1", 1648.08, 2178.54],
  ["TopMetal1", 1547.28, 61.74],
  ["TopMetal1", 1547.28, 162.54],
  ["TopMetal1", 1547.28, 263.34],
  ["TopMetal1", 1547.28, 364.14],
  ["TopMetal1", 1547.28, 464.94],
  ["TopMetal1", 1547.28, 565.74],
  ["TopMetal1", 1547.28, 666.54],
  ["TopMetal1", 1547.28, 767.34],
  ["TopMetal1", 1547.28, 868.14],
  ["TopMetal1", 1547.28, 968.94],
  ["TopMetal1", 1547.28, 1069.74],
  ["TopMetal1", 1547.28, 1170.54],
  ["TopMetal1", 1547.28, 1271.34],
  ["TopMetal1", 1547.28, 1372.14],
  ["TopMetal1", 1547.28, 1472.94],
  ["TopMetal1", 1547.28, 1573.74],
  ["TopMetal1", 1547.28, 1674.54],
  ["TopMetal1", 1547.28, 1775.34],
  ["TopMetal1", 1547.28, 1876.14],
  ["TopMetal1", 1547.28, 1976.94],
  ["TopMetal1", 1547.28, 2077.74],
  ["TopMetal1", 1547.28, 2178.54],
  ["TopMetal1", 1446.48, 61.74],
  ["TopMetal1", 1446.48, 162.54],
  ["TopMetal1", 1446.48, 263.34],
  ["TopMetal1", 1446.48, 364.14],
  ["TopMetal1", 1446.48, 464.94],
  ["TopMetal1", 1446.48, 565.74],
  ["TopMetal1", 1446.48, 666.54],
  ["TopMetal1", 1446.48, 767.34],
  ["TopMetal1", 1446.48, 868.14],
  ["TopMetal1", 1446.48, 968.94],
  ["TopMetal1", 1446.48, 1069.74],
  ["TopMetal1", 1446.48, 1170.54],
  ["TopMetal1", 1446.48, 1271.34],
  ["TopMetal1", 1446.48, 1372.14],
  ["TopMetal1", 1446.48, 1472.94],
  ["TopMetal1", 1446.48, 1573.74],
  ["TopMetal1", 1446.48, 1674.54],
  ["TopMetal1", 1446.48, 1775.34],
  ["TopMetal1", 1446.48, 1876.14],
  ["TopMetal1", 1446.48, 1976.94],
  ["TopMetal1", 1446.48, 2077.74],
  ["TopMetal1", 1446.48, 2178.54],
  ["TopMetal1", 1345.68, 61.74],
  ["TopMetal1", 1345.68, 162.54],
  ["TopMetal1", 1345.68, 263.34],
  ["TopMetal1", 1345.68, 364.14],
  ["TopMetal1", 1345.68, 464.94],
  ["TopMetal1", 1345.68, 565.74],
  ["TopMetal1", 1345.68, 666.54],
  ["TopMetal1", 1345.68, 767.34],
  ["TopMetal1", 1345.68, 868.14],
  ["TopMetal1", 1345.68, 968.94],
  ["TopMetal1", 1345.68, 1069.74],
  ["TopMetal1", 1345.68, 1170.54],
  ["TopMetal1", 1345.68, 1271.34],
  ["TopMetal1", 1345.68, 1372.14],
  ["TopMetal1", 1345.68, 1472.94],
  ["TopMetal1", 1345.68, 1573.74],
  ["TopMetal1", 1345.68, 1674.54],
  ["TopMetal1", 1345.68, 1775.34],
  ["TopMetal1", 1345.68, 1876.14],
  ["TopMetal1", 1345.68, 1976.94],
  ["TopMetal1", 1345.68, 2077.74],
  ["TopMetal1", 1345.68, 2178.54],
  ["TopMetal1", 1244.88, 61.74],
  ["TopMetal1", 1244.88, 162.54],
  ["TopMetal1", 1244.88, 263.34],
  ["TopMetal1", 1244.88, 364.14],
  ["TopMetal1", 1244.88, 464.94],
  ["TopMetal1", 1244.88, 565.74],
  ["TopMetal1", 1244.88, 666.54],
  ["TopMetal1", 1244.88, 767.34],
  ["TopMetal1", 1244.88, 868.14],
  ["TopMetal1", 1244.88, 968.94],
  ["TopMetal1", 1244.88, 1069.74],
  ["TopMetal1", 1244.88, 1170.54],
  ["TopMetal1", 1244.88, 1271.34],
  ["TopMetal1", 1244.88, 1372.14],
  ["TopMetal1", 1244.88, 1472.94],
  ["TopMetal1", 1244.88, 1573.74],
  ["TopMetal1", 1244.88, 1674.54],
  ["TopMetal1", 1244.88, 1775.34],
  ["TopMetal1", 1244.88, 1876.14],
  ["TopMetal1", 1244.88, 1976.94],
  ["TopMetal1", 1244.88, 2077.74],
  ["TopMetal1", 1244.88, 2178.54],
  ["TopMetal1", 1144.08, 61.74],
  ["TopMetal1", 1144.08, 162.54],
  ["TopMetal1", 1144.08, 263.34],
  ["TopMetal1", 1144.08, 364.14],
  ["TopMetal1", 1144.08, 464.94],
  ["TopMetal1", 1144.08, 565.74],
  ["TopMetal1", 1144.08, 666.54],
  ["TopMetal1", 1144.08, 767.34],
  ["TopMetal1", 1144.08, 868.14],
  ["TopMetal1", 1144.08, 968.94],
  ["TopMetal1", 1144.08, 1069.74],
  ["TopMetal1", 1144.08, 1170.54],
  ["TopMetal1", 1144.08, 1271.34],
  ["TopMetal1", 1144.08, 1372.14],
  ["TopMetal1", 1144.08, 1472.94],
  ["TopMetal1", 1144.08, 1573.74],
  ["TopMetal1", 1144.08, 1674.54],
  ["TopMetal1", 1144.08, 1775.34],
  ["TopMetal1", 1144.08, 1876.14],
  ["TopMetal1", 1144.08, 1976.94],
  ["TopMetal1", 1144.08, 2077.74],
  ["TopMetal1", 1144.08, 2178.54],
  ["TopMetal1", 1043.28, 61.74],
  ["TopMetal1", 1043.28, 162.54],
  ["TopMetal1", 1043.28, 263.34],
  ["TopMetal1", 1043.28, 364.14],
  ["TopMetal1", 1043.28, 464.94],
  ["TopMetal1", 1043.28, 565.74],
  ["TopMetal1", 1043.28, 666.54],
  ["TopMetal1", 1043.28, 767.34],
  ["TopMetal1", 1043.28, 868.14],
  ["TopMetal1", 1043.28, 968.94],
  ["TopMetal1", 1043.28, 1069.74],
  ["TopMetal1", 1043.28, 1170.54],
  ["TopMetal1", 1043.28, 1271.34],
  ["TopMetal1", 1043.28, 1372.14],
  ["TopMetal1", 1043.28, 1472.94],
  ["TopMetal1", 1043.28, 1573.74],
  ["TopMetal1", 1043.28, 1674.54],
  ["TopMetal1", 1043.28, 1775.34],
  ["TopMetal1", 1043.28, 1876.14],
  ["TopMetal1", 1043.28, 1976.94],
  ["TopMetal1", 1043.28, 2077.74],
  ["TopMetal1", 1043.28, 2178.54],
  ["TopMetal1", 942.48, 767.34],
  ["TopMetal1", 942.48, 868.14],
  ["TopMetal1", 942.48, 968.94],
  ["TopMetal1", 942.48, 1069.74],
  ["TopMetal1", 942.48, 1170.54],
  ["TopMetal1", 942.48, 1271.34],
  ["TopMetal1", 942.48, 1372.14],
  ["TopMetal1", 942.48, 1472.94],
  ["TopMetal1", 942.48, 1573.74],
  ["TopMetal1", 942.48, 1674.54],
  ["TopMetal1", 942.48, 1775.34],
  ["TopMetal1", 942.48, 1876.14],
  ["TopMetal1", 942.48, 1976.94],
  ["TopMetal1", 942.48, 2077.74],
  ["TopMetal1", 942.48, 2178.54],
  ["TopMetal1", 841.68, 767.34],
  ["TopMetal1", 841.68, 868.14],
  ["TopMetal1", 841.68, 968.94],
  ["TopMetal1", 841.68, 1069.74],
  ["TopMetal1", 841.68, 1170.54],
  ["TopMetal1", 841.68, 1271.34],
  ["TopMetal1", 841.68, 1372.14],
  ["TopMetal1", 841.68, 1472.94],
  ["TopMetal1", 841.68, 1573.74],
  ["TopMetal1", 841.68, 1674.54],
  ["TopMetal1", 841.68, 1775.34],
  ["TopMetal1", 841.68, 1876.14],
  ["TopMetal1", 841.68, 1976.94],
  ["TopMetal1", 841.68, 2077.74],
  ["TopMetal1", 841.68, 2178.54],
  ["TopMetal1", 740.88, 767.34],
  ["TopMetal1", 740.88, 868.14],
  ["TopMetal1", 740.88, 968.94],
  ["TopMetal1", 740.88, 1069.74],
  ["TopMetal1", 740.88, 1170.54],
  ["TopMetal1", 740.88, 1271.34],
  ["TopMetal1", 740.88, 1372.14],
  ["TopMetal1", 740.88, 1472.94],
  ["TopMetal1", 740.88, 1573.74],
  ["TopMetal1", 740.88, 1674.54],
  ["TopMetal1", 740.88, 1775.34],
  ["TopMetal1", 740.88, 1876.14],
  ["TopMetal1", 740.88, 1976.94],
  ["TopMetal1", 740.88, 2077.74],
  ["TopMetal1", 740.88, 2178.54],
  ["TopMetal1", 640.08, 767.34],
  ["TopMetal1", 640.08, 868.14],
  ["TopMetal1", 640.08, 968.94],
  ["TopMetal1", 640.08, 1069.74],
  ["TopMetal1", 640.08, 1170.54],
  ["TopMetal1", 640.08, 1271.34],
  ["TopMetal1", 640.08, 1372.14],
  ["TopMetal1", 640.08, 1472.94],
  ["TopMetal1", 640.08, 1573.74],
  ["TopMetal1", 640.08, 1674.54],
  ["TopMetal1", 640.08, 1775.34],
  ["TopMetal1", 640.08, 1876.14],
  ["TopMetal1", 640.08, 1976.94],
  ["TopMetal1", 640.08, 2077.74],
  ["TopMetal1", 640.08, 2178.54],
  ["TopMetal1", 539.28, 767.34],
  ["TopMetal1", 539.28, 868.14],
  ["TopMetal1", 539.28, 968.94],
  ["TopMetal1", 539.28, 1069.74],
  ["TopMetal1", 539.28, 1170.54],
  ["TopMetal1", 539.28, 1271.34],
  ["TopMetal1", 539.28, 1372.14],
  ["TopMetal1", 539.28, 1472.94],
  ["TopMetal1", 539.28, 1573.74],
  ["TopMetal1", 539.28, 1674.54],
  ["TopMetal1", 539.28, 1775.34],
  ["TopMetal1", 539.28, 1876.14],
  ["TopMetal1", 539.28, 1976.94],
  ["TopMetal1", 539.28, 2077.74],
  ["TopMetal1", 539.28, 2178.54],
  ["TopMetal1", 438.48, 767.34],
  ["TopMetal1", 438.48, 868.14],
  ["TopMetal1", 438.48, 968.94],
  ["TopMetal1", 438.48, 1069.74],
  ["TopMetal1", 438.48, 1170.54],
  ["TopMetal1", 438.48, 1271.34],
  ["TopMetal1", 438.48, 1372.14],
  ["TopMetal1", 438.48, 1472.94],
  ["TopMetal1", 438.48, 1573.74],
  ["TopMetal1", 438.48, 1674.54],
  ["TopMetal1", 438.48, 1775.34],
  ["TopMetal1", 438.48, 1876.14],
  ["TopMetal1", 438.48, 1976.94],
  ["TopMetal1", 438.48, 2077.74],
  ["TopMetal1", 438.48, 2178.54],
  ["TopMetal1", 337.68, 767.34],
  ["TopMetal1", 337.68, 868.14],
  ["TopMetal1", 337.68, 968.94],
  ["TopMetal1", 337.68, 1069.74],
  ["TopMetal1", 337.68, 1170.54],
  ["TopMetal1", 337.68, 1271.34],
  ["TopMetal1", 337.68, 1372.14],
  ["TopMetal1", 337.68, 1472.94],
  ["TopMetal1", 337.68, 1573.74],
  ["TopMetal1", 337.68, 1674.54],
  ["TopMetal1", 337.68, 1775.34],
  ["TopMetal1", 337.68, 1876.14],
  ["TopMetal1", 337.68, 1976.94],
  ["TopMetal1", 337.68, 2077.74],
  ["TopMetal1", 337.68, 2178.54],
  ["TopMetal1", 236.88, 767.34],
  ["TopMetal1", 236.88, 868.14],
  ["TopMetal1", 236.88, 968.94],
  ["TopMetal1", 236.88, 1069.74],
  ["TopMetal1", 236.88, 1170.54],
  ["TopMetal1", 236.88, 1271.34],
  ["TopMetal1", 236.88, 1372.14],
  ["TopMetal1", 236.88, 1472.94],
  ["TopMetal1", 236.88, 1573.74],
  ["TopMetal1", 236.88, 1674.54],
  ["TopMetal1", 236.88, 1775.34],
  ["TopMetal1", 236.88, 1876.14],
  ["TopMetal1", 236.88, 1976.94],
  ["TopMetal1", 236.88, 2077.74],
  ["TopMetal1", 236.88, 2178.54],
  ["TopMetal1", 136.08, 767.34],
  ["TopMetal1", 136.08, 868.14],
  ["TopMetal1", 136.08, 968.94],
  ["TopMetal1", 136.08, 1069.74],
  ["TopMetal1", 136.08, 1170.54],
  ["TopMetal1", 136.08, 1271.34],
  ["TopMetal1", 136.08, 1372.14],
  ["TopMetal1", 136.08, 1472.94],
  ["TopMetal1", 136.08, 1573.74],
  ["TopMetal1", 136.08, 1674.54],
  ["TopMetal1", 136.08, 1775.34],
  ["TopMetal1", 136.08, 1876.14],
  ["TopMetal1", 136.08, 1976.94],
  ["TopMetal1", 136.08, 2077.74],
  ["TopMetal1", 136.08, 2178.54],
  ["TopMetal1", 35.28, 767.34],
  ["TopMetal1", 35.28, 868.14],
  ["TopMetal1", 35.28, 968.94],
  ["TopMetal1", 35.28, 1069.74],
  ["TopMetal1", 35.28, 1170.54],
  ["TopMetal1", 35.28, 1271.34],
  ["TopMetal1", 35.28, 1372.14],
  ["TopMetal1", 35.28, 1472.94],
  ["TopMetal1", 35.28, 1573.74],
  ["TopMetal1", 35.28, 1674.54],
  ["TopMetal1", 35.28, 1775.34],
  ["TopMetal1", 35.28, 1876.14],
  ["TopMetal1", 35.28, 1976.94],
  ["TopMetal1", 35.28, 2077.74],
  ["TopMetal1", 35.28, 2178.54],
]
