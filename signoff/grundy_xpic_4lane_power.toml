# Power feed points of the four-lane layout

# Feed points where the chip's TopMetal2 mesh crosses the block's straps,
# each net's straps every 100 um, from flow/feed_points.py
[power]
sources.VDD = [
    ["TopMetal1", 44.90, 50.00], ["TopMetal1", 44.90, 150.00], ["TopMetal1", 44.90, 250.00], ["TopMetal1", 44.90, 350.00],
    ["TopMetal1", 44.90, 450.00], ["TopMetal1", 44.90, 550.00], ["TopMetal1", 44.90, 650.00], ["TopMetal1", 44.90, 750.00],
    ["TopMetal1", 44.90, 850.00], ["TopMetal1", 44.90, 950.00], ["TopMetal1", 44.90, 1050.00], ["TopMetal1", 130.62, 50.00],
    ["TopMetal1", 130.62, 150.00], ["TopMetal1", 130.62, 250.00], ["TopMetal1", 130.62, 350.00], ["TopMetal1", 130.62, 450.00],
    ["TopMetal1", 130.62, 550.00], ["TopMetal1", 130.62, 650.00], ["TopMetal1", 130.62, 750.00], ["TopMetal1", 130.62, 850.00],
    ["TopMetal1", 130.62, 950.00], ["TopMetal1", 130.62, 1050.00], ["TopMetal1", 216.34, 50.00], ["TopMetal1", 216.34, 150.00],
    ["TopMetal1", 216.34, 250.00], ["TopMetal1", 216.34, 350.00], ["TopMetal1", 216.34, 450.00], ["TopMetal1", 216.34, 550.00],
    ["TopMetal1", 216.34, 650.00], ["TopMetal1", 216.34, 750.00], ["TopMetal1", 216.34, 850.00], ["TopMetal1", 216.34, 950.00],
    ["TopMetal1", 216.34, 1050.00], ["TopMetal1", 302.06, 50.00], ["TopMetal1", 302.06, 150.00], ["TopMetal1", 302.06, 250.00],
    ["TopMetal1", 302.06, 350.00], ["TopMetal1", 302.06, 450.00], ["TopMetal1", 302.06, 550.00], ["TopMetal1", 302.06, 650.00],
    ["TopMetal1", 302.06, 750.00], ["TopMetal1", 302.06, 850.00], ["TopMetal1", 302.06, 950.00], ["TopMetal1", 302.06, 1050.00],
    ["TopMetal1", 387.78, 50.00], ["TopMetal1", 387.78, 150.00], ["TopMetal1", 387.78, 250.00], ["TopMetal1", 387.78, 350.00],
    ["TopMetal1", 387.78, 450.00], ["TopMetal1", 387.78, 550.00], ["TopMetal1", 387.78, 650.00], ["TopMetal1", 387.78, 750.00],
    ["TopMetal1", 387.78, 850.00], ["TopMetal1", 387.78, 950.00], ["TopMetal1", 387.78, 1050.00], ["TopMetal1", 473.50, 50.00],
    ["TopMetal1", 473.50, 150.00], ["TopMetal1", 473.50, 250.00], ["TopMetal1", 473.50, 350.00], ["TopMetal1", 473.50, 450.00],
    ["TopMetal1", 473.50, 550.00], ["TopMetal1", 473.50, 650.00], ["TopMetal1", 473.50, 750.00], ["TopMetal1", 473.50, 850.00],
    ["TopMetal1", 473.50, 950.00], ["TopMetal1", 473.50, 1050.00], ["TopMetal1", 533.27, 50.00], ["TopMetal1", 533.27, 150.00],
    ["TopMetal1", 533.27, 250.00], ["TopMetal1", 533.27, 350.00], ["TopMetal1", 533.27, 450.00], ["TopMetal1", 533.27, 550.00],
    ["TopMetal1", 533.27, 650.00], ["TopMetal1", 533.27, 750.00], ["TopMetal1", 533.27, 850.00], ["TopMetal1", 533.27, 950.00],
    ["TopMetal1", 533.27, 1050.00], ["TopMetal1", 578.47, 50.00], ["TopMetal1", 578.47, 150.00], ["TopMetal1", 578.47, 250.00],
    ["TopMetal1", 578.47, 350.00], ["TopMetal1", 578.47, 450.00], ["TopMetal1", 578.47, 550.00], ["TopMetal1", 578.47, 650.00],
    ["TopMetal1", 578.47, 750.00], ["TopMetal1", 578.47, 850.00], ["TopMetal1", 578.47, 950.00], ["TopMetal1", 578.47, 1050.00],
    ["TopMetal1", 634.16, 50.00], ["TopMetal1", 634.16, 150.00], ["TopMetal1", 634.16, 250.00], ["TopMetal1", 634.16, 350.00],
    ["TopMetal1", 634.16, 450.00], ["TopMetal1", 634.16, 550.00], ["TopMetal1", 634.16, 650.00], ["TopMetal1", 634.16, 750.00],
    ["TopMetal1", 634.16, 850.00], ["TopMetal1", 634.16, 950.00], ["TopMetal1", 634.16, 1050.00], ["TopMetal1", 717.03, 50.00],
    ["TopMetal1", 717.03, 150.00], ["TopMetal1", 717.03, 250.00], ["TopMetal1", 717.03, 350.00], ["TopMetal1", 717.03, 450.00],
    ["TopMetal1", 717.03, 550.00], ["TopMetal1", 717.03, 650.00], ["TopMetal1", 717.03, 750.00], ["TopMetal1", 717.03, 850.00],
    ["TopMetal1", 717.03, 950.00], ["TopMetal1", 717.03, 1050.00], ["TopMetal1", 799.91, 50.00], ["TopMetal1", 799.91, 150.00],
    ["TopMetal1", 799.91, 250.00], ["TopMetal1", 799.91, 350.00], ["TopMetal1", 799.91, 450.00], ["TopMetal1", 799.91, 550.00],
    ["TopMetal1", 799.91, 650.00], ["TopMetal1", 799.91, 750.00], ["TopMetal1", 799.91, 850.00], ["TopMetal1", 799.91, 950.00],
    ["TopMetal1", 799.91, 1050.00], ["TopMetal1", 882.78, 50.00], ["TopMetal1", 882.78, 150.00], ["TopMetal1", 882.78, 250.00],
    ["TopMetal1", 882.78, 350.00], ["TopMetal1", 882.78, 450.00], ["TopMetal1", 882.78, 550.00], ["TopMetal1", 882.78, 650.00],
    ["TopMetal1", 882.78, 750.00], ["TopMetal1", 882.78, 850.00], ["TopMetal1", 882.78, 950.00], ["TopMetal1", 882.78, 1050.00],
    ["TopMetal1", 965.66, 50.00], ["TopMetal1", 965.66, 150.00], ["TopMetal1", 965.66, 250.00], ["TopMetal1", 965.66, 350.00],
    ["TopMetal1", 965.66, 450.00], ["TopMetal1", 965.66, 550.00], ["TopMetal1", 965.66, 650.00], ["TopMetal1", 965.66, 750.00],
    ["TopMetal1", 965.66, 850.00], ["TopMetal1", 965.66, 950.00], ["TopMetal1", 965.66, 1050.00], ["TopMetal1", 1048.54, 50.00],
    ["TopMetal1", 1048.54, 150.00], ["TopMetal1", 1048.54, 250.00], ["TopMetal1", 1048.54, 350.00], ["TopMetal1", 1048.54, 450.00],
    ["TopMetal1", 1048.54, 550.00], ["TopMetal1", 1048.54, 650.00], ["TopMetal1", 1048.54, 750.00], ["TopMetal1", 1048.54, 850.00],
    ["TopMetal1", 1048.54, 950.00], ["TopMetal1", 1048.54, 1050.00], ["TopMetal1", 1131.41, 50.00], ["TopMetal1", 1131.41, 150.00],
    ["TopMetal1", 1131.41, 250.00], ["TopMetal1", 1131.41, 350.00], ["TopMetal1", 1131.41, 450.00], ["TopMetal1", 1131.41, 550.00],
    ["TopMetal1", 1131.41, 650.00], ["TopMetal1", 1131.41, 750.00], ["TopMetal1", 1131.41, 850.00], ["TopMetal1", 1131.41, 950.00],
    ["TopMetal1", 1131.41, 1050.00], ["TopMetal1", 1214.29, 50.00], ["TopMetal1", 1214.29, 150.00], ["TopMetal1", 1214.29, 250.00],
    ["TopMetal1", 1214.29, 350.00], ["TopMetal1", 1214.29, 450.00], ["TopMetal1", 1214.29, 550.00], ["TopMetal1", 1214.29, 650.00],
    ["TopMetal1", 1214.29, 750.00], ["TopMetal1", 1214.29, 850.00], ["TopMetal1", 1214.29, 950.00], ["TopMetal1", 1214.29, 1050.00],
    ["TopMetal1", 1297.16, 50.00], ["TopMetal1", 1297.16, 150.00], ["TopMetal1", 1297.16, 250.00], ["TopMetal1", 1297.16, 350.00],
    ["TopMetal1", 1297.16, 450.00], ["TopMetal1", 1297.16, 550.00], ["TopMetal1", 1297.16, 650.00], ["TopMetal1", 1297.16, 750.00],
    ["TopMetal1", 1297.16, 850.00], ["TopMetal1", 1297.16, 950.00], ["TopMetal1", 1297.16, 1050.00], ["TopMetal1", 1355.25, 50.00],
    ["TopMetal1", 1355.25, 150.00], ["TopMetal1", 1355.25, 250.00], ["TopMetal1", 1355.25, 350.00], ["TopMetal1", 1355.25, 450.00],
    ["TopMetal1", 1355.25, 550.00], ["TopMetal1", 1355.25, 650.00], ["TopMetal1", 1355.25, 750.00], ["TopMetal1", 1355.25, 850.00],
    ["TopMetal1", 1355.25, 950.00], ["TopMetal1", 1355.25, 1050.00], ["TopMetal1", 1400.45, 50.00], ["TopMetal1", 1400.45, 150.00],
    ["TopMetal1", 1400.45, 250.00], ["TopMetal1", 1400.45, 350.00], ["TopMetal1", 1400.45, 450.00], ["TopMetal1", 1400.45, 550.00],
    ["TopMetal1", 1400.45, 650.00], ["TopMetal1", 1400.45, 750.00], ["TopMetal1", 1400.45, 850.00], ["TopMetal1", 1400.45, 950.00],
    ["TopMetal1", 1400.45, 1050.00], ["TopMetal1", 1438.94, 50.00], ["TopMetal1", 1438.94, 150.00], ["TopMetal1", 1438.94, 250.00],
    ["TopMetal1", 1438.94, 350.00], ["TopMetal1", 1438.94, 450.00], ["TopMetal1", 1438.94, 550.00], ["TopMetal1", 1438.94, 650.00],
    ["TopMetal1", 1438.94, 750.00], ["TopMetal1", 1438.94, 850.00], ["TopMetal1", 1438.94, 950.00], ["TopMetal1", 1438.94, 1050.00],
    ["TopMetal1", 1479.83, 50.00], ["TopMetal1", 1479.83, 150.00], ["TopMetal1", 1479.83, 250.00], ["TopMetal1", 1479.83, 350.00],
    ["TopMetal1", 1479.83, 450.00], ["TopMetal1", 1479.83, 550.00], ["TopMetal1", 1479.83, 650.00], ["TopMetal1", 1479.83, 750.00],
    ["TopMetal1", 1479.83, 850.00], ["TopMetal1", 1479.83, 950.00], ["TopMetal1", 1479.83, 1050.00], ["TopMetal1", 1525.03, 50.00],
    ["TopMetal1", 1525.03, 150.00], ["TopMetal1", 1525.03, 250.00], ["TopMetal1", 1525.03, 350.00], ["TopMetal1", 1525.03, 450.00],
    ["TopMetal1", 1525.03, 550.00], ["TopMetal1", 1525.03, 650.00], ["TopMetal1", 1525.03, 750.00], ["TopMetal1", 1525.03, 850.00],
    ["TopMetal1", 1525.03, 950.00], ["TopMetal1", 1525.03, 1050.00], ["TopMetal1", 1548.38, 50.00], ["TopMetal1", 1548.38, 150.00],
    ["TopMetal1", 1548.38, 250.00], ["TopMetal1", 1548.38, 350.00], ["TopMetal1", 1548.38, 450.00], ["TopMetal1", 1548.38, 550.00],
    ["TopMetal1", 1548.38, 650.00], ["TopMetal1", 1548.38, 750.00], ["TopMetal1", 1548.38, 850.00], ["TopMetal1", 1548.38, 950.00],
    ["TopMetal1", 1548.38, 1050.00], ["TopMetal1", 1574.13, 50.00], ["TopMetal1", 1574.13, 150.00], ["TopMetal1", 1574.13, 250.00],
    ["TopMetal1", 1574.13, 350.00], ["TopMetal1", 1574.13, 450.00], ["TopMetal1", 1574.13, 550.00], ["TopMetal1", 1574.13, 650.00],
    ["TopMetal1", 1574.13, 750.00], ["TopMetal1", 1574.13, 850.00], ["TopMetal1", 1574.13, 950.00], ["TopMetal1", 1574.13, 1050.00],
    ["TopMetal1", 1619.33, 50.00], ["TopMetal1", 1619.33, 150.00], ["TopMetal1", 1619.33, 250.00], ["TopMetal1", 1619.33, 350.00],
    ["TopMetal1", 1619.33, 450.00], ["TopMetal1", 1619.33, 550.00], ["TopMetal1", 1619.33, 650.00], ["TopMetal1", 1619.33, 750.00],
    ["TopMetal1", 1619.33, 850.00], ["TopMetal1", 1619.33, 950.00], ["TopMetal1", 1619.33, 1050.00], ["TopMetal1", 1657.82, 50.00],
    ["TopMetal1", 1657.82, 150.00], ["TopMetal1", 1657.82, 250.00], ["TopMetal1", 1657.82, 350.00], ["TopMetal1", 1657.82, 450.00],
    ["TopMetal1", 1657.82, 550.00], ["TopMetal1", 1657.82, 650.00], ["TopMetal1", 1657.82, 750.00], ["TopMetal1", 1657.82, 850.00],
    ["TopMetal1", 1657.82, 950.00], ["TopMetal1", 1657.82, 1050.00], ["TopMetal1", 1698.71, 50.00], ["TopMetal1", 1698.71, 150.00],
    ["TopMetal1", 1698.71, 250.00], ["TopMetal1", 1698.71, 350.00], ["TopMetal1", 1698.71, 450.00], ["TopMetal1", 1698.71, 550.00],
    ["TopMetal1", 1698.71, 650.00], ["TopMetal1", 1698.71, 750.00], ["TopMetal1", 1698.71, 850.00], ["TopMetal1", 1698.71, 950.00],
    ["TopMetal1", 1698.71, 1050.00], ["TopMetal1", 1743.91, 50.00], ["TopMetal1", 1743.91, 150.00], ["TopMetal1", 1743.91, 250.00],
    ["TopMetal1", 1743.91, 350.00], ["TopMetal1", 1743.91, 450.00], ["TopMetal1", 1743.91, 550.00], ["TopMetal1", 1743.91, 650.00],
    ["TopMetal1", 1743.91, 750.00], ["TopMetal1", 1743.91, 850.00], ["TopMetal1", 1743.91, 950.00], ["TopMetal1", 1743.91, 1050.00],
    ["TopMetal1", 1775.30, 50.00], ["TopMetal1", 1775.30, 150.00], ["TopMetal1", 1775.30, 250.00], ["TopMetal1", 1775.30, 350.00],
    ["TopMetal1", 1775.30, 450.00], ["TopMetal1", 1775.30, 550.00], ["TopMetal1", 1775.30, 650.00], ["TopMetal1", 1775.30, 750.00],
    ["TopMetal1", 1775.30, 850.00], ["TopMetal1", 1775.30, 950.00], ["TopMetal1", 1775.30, 1050.00],
]
sources.VSS = [
    ["TopMetal1", 50.10, 100.00], ["TopMetal1", 50.10, 200.00], ["TopMetal1", 50.10, 300.00], ["TopMetal1", 50.10, 400.00],
    ["TopMetal1", 50.10, 500.00], ["TopMetal1", 50.10, 600.00], ["TopMetal1", 50.10, 700.00], ["TopMetal1", 50.10, 800.00],
    ["TopMetal1", 50.10, 900.00], ["TopMetal1", 50.10, 1000.00], ["TopMetal1", 50.10, 1100.00], ["TopMetal1", 135.82, 100.00],
    ["TopMetal1", 135.82, 200.00], ["TopMetal1", 135.82, 300.00], ["TopMetal1", 135.82, 400.00], ["TopMetal1", 135.82, 500.00],
    ["TopMetal1", 135.82, 600.00], ["TopMetal1", 135.82, 700.00], ["TopMetal1", 135.82, 800.00], ["TopMetal1", 135.82, 900.00],
    ["TopMetal1", 135.82, 1000.00], ["TopMetal1", 135.82, 1100.00], ["TopMetal1", 221.54, 100.00], ["TopMetal1", 221.54, 200.00],
    ["TopMetal1", 221.54, 300.00], ["TopMetal1", 221.54, 400.00], ["TopMetal1", 221.54, 500.00], ["TopMetal1", 221.54, 600.00],
    ["TopMetal1", 221.54, 700.00], ["TopMetal1", 221.54, 800.00], ["TopMetal1", 221.54, 900.00], ["TopMetal1", 221.54, 1000.00],
    ["TopMetal1", 221.54, 1100.00], ["TopMetal1", 307.26, 100.00], ["TopMetal1", 307.26, 200.00], ["TopMetal1", 307.26, 300.00],
    ["TopMetal1", 307.26, 400.00], ["TopMetal1", 307.26, 500.00], ["TopMetal1", 307.26, 600.00], ["TopMetal1", 307.26, 700.00],
    ["TopMetal1", 307.26, 800.00], ["TopMetal1", 307.26, 900.00], ["TopMetal1", 307.26, 1000.00], ["TopMetal1", 307.26, 1100.00],
    ["TopMetal1", 392.98, 100.00], ["TopMetal1", 392.98, 200.00], ["TopMetal1", 392.98, 300.00], ["TopMetal1", 392.98, 400.00],
    ["TopMetal1", 392.98, 500.00], ["TopMetal1", 392.98, 600.00], ["TopMetal1", 392.98, 700.00], ["TopMetal1", 392.98, 800.00],
    ["TopMetal1", 392.98, 900.00], ["TopMetal1", 392.98, 1000.00], ["TopMetal1", 392.98, 1100.00], ["TopMetal1", 478.70, 100.00],
    ["TopMetal1", 478.70, 200.00], ["TopMetal1", 478.70, 300.00], ["TopMetal1", 478.70, 400.00], ["TopMetal1", 478.70, 500.00],
    ["TopMetal1", 478.70, 600.00], ["TopMetal1", 478.70, 700.00], ["TopMetal1", 478.70, 800.00], ["TopMetal1", 478.70, 900.00],
    ["TopMetal1", 478.70, 1000.00], ["TopMetal1", 478.70, 1100.00], ["TopMetal1", 552.68, 100.00], ["TopMetal1", 552.68, 200.00],
    ["TopMetal1", 552.68, 300.00], ["TopMetal1", 552.68, 400.00], ["TopMetal1", 552.68, 500.00], ["TopMetal1", 552.68, 600.00],
    ["TopMetal1", 552.68, 700.00], ["TopMetal1", 552.68, 800.00], ["TopMetal1", 552.68, 900.00], ["TopMetal1", 552.68, 1000.00],
    ["TopMetal1", 552.68, 1100.00], ["TopMetal1", 639.36, 100.00], ["TopMetal1", 639.36, 200.00], ["TopMetal1", 639.36, 300.00],
    ["TopMetal1", 639.36, 400.00], ["TopMetal1", 639.36, 500.00], ["TopMetal1", 639.36, 600.00], ["TopMetal1", 639.36, 700.00],
    ["TopMetal1", 639.36, 800.00], ["TopMetal1", 639.36, 900.00], ["TopMetal1", 639.36, 1000.00], ["TopMetal1", 639.36, 1100.00],
    ["TopMetal1", 722.23, 100.00], ["TopMetal1", 722.23, 200.00], ["TopMetal1", 722.23, 300.00], ["TopMetal1", 722.23, 400.00],
    ["TopMetal1", 722.23, 500.00], ["TopMetal1", 722.23, 600.00], ["TopMetal1", 722.23, 700.00], ["TopMetal1", 722.23, 800.00],
    ["TopMetal1", 722.23, 900.00], ["TopMetal1", 722.23, 1000.00], ["TopMetal1", 722.23, 1100.00], ["TopMetal1", 805.11, 100.00],
    ["TopMetal1", 805.11, 200.00], ["TopMetal1", 805.11, 300.00], ["TopMetal1", 805.11, 400.00], ["TopMetal1", 805.11, 500.00],
    ["TopMetal1", 805.11, 600.00], ["TopMetal1", 805.11, 700.00], ["TopMetal1", 805.11, 800.00], ["TopMetal1", 805.11, 900.00],
    ["TopMetal1", 805.11, 1000.00], ["TopMetal1", 805.11, 1100.00], ["TopMetal1", 887.98, 100.00], ["TopMetal1", 887.98, 200.00],
    ["TopMetal1", 887.98, 300.00], ["TopMetal1", 887.98, 400.00], ["TopMetal1", 887.98, 500.00], ["TopMetal1", 887.98, 600.00],
    ["TopMetal1", 887.98, 700.00], ["TopMetal1", 887.98, 800.00], ["TopMetal1", 887.98, 900.00], ["TopMetal1", 887.98, 1000.00],
    ["TopMetal1", 887.98, 1100.00], ["TopMetal1", 970.86, 100.00], ["TopMetal1", 970.86, 200.00], ["TopMetal1", 970.86, 300.00],
    ["TopMetal1", 970.86, 400.00], ["TopMetal1", 970.86, 500.00], ["TopMetal1", 970.86, 600.00], ["TopMetal1", 970.86, 700.00],
    ["TopMetal1", 970.86, 800.00], ["TopMetal1", 970.86, 900.00], ["TopMetal1", 970.86, 1000.00], ["TopMetal1", 970.86, 1100.00],
    ["TopMetal1", 1053.74, 100.00], ["TopMetal1", 1053.74, 200.00], ["TopMetal1", 1053.74, 300.00], ["TopMetal1", 1053.74, 400.00],
    ["TopMetal1", 1053.74, 500.00], ["TopMetal1", 1053.74, 600.00], ["TopMetal1", 1053.74, 700.00], ["TopMetal1", 1053.74, 800.00],
    ["TopMetal1", 1053.74, 900.00], ["TopMetal1", 1053.74, 1000.00], ["TopMetal1", 1053.74, 1100.00], ["TopMetal1", 1136.61, 100.00],
    ["TopMetal1", 1136.61, 200.00], ["TopMetal1", 1136.61, 300.00], ["TopMetal1", 1136.61, 400.00], ["TopMetal1", 1136.61, 500.00],
    ["TopMetal1", 1136.61, 600.00], ["TopMetal1", 1136.61, 700.00], ["TopMetal1", 1136.61, 800.00], ["TopMetal1", 1136.61, 900.00],
    ["TopMetal1", 1136.61, 1000.00], ["TopMetal1", 1136.61, 1100.00], ["TopMetal1", 1219.49, 100.00], ["TopMetal1", 1219.49, 200.00],
    ["TopMetal1", 1219.49, 300.00], ["TopMetal1", 1219.49, 400.00], ["TopMetal1", 1219.49, 500.00], ["TopMetal1", 1219.49, 600.00],
    ["TopMetal1", 1219.49, 700.00], ["TopMetal1", 1219.49, 800.00], ["TopMetal1", 1219.49, 900.00], ["TopMetal1", 1219.49, 1000.00],
    ["TopMetal1", 1219.49, 1100.00], ["TopMetal1", 1302.36, 100.00], ["TopMetal1", 1302.36, 200.00], ["TopMetal1", 1302.36, 300.00],
    ["TopMetal1", 1302.36, 400.00], ["TopMetal1", 1302.36, 500.00], ["TopMetal1", 1302.36, 600.00], ["TopMetal1", 1302.36, 700.00],
    ["TopMetal1", 1302.36, 800.00], ["TopMetal1", 1302.36, 900.00], ["TopMetal1", 1302.36, 1000.00], ["TopMetal1", 1302.36, 1100.00],
    ["TopMetal1", 1381.04, 100.00], ["TopMetal1", 1381.04, 200.00], ["TopMetal1", 1381.04, 300.00], ["TopMetal1", 1381.04, 400.00],
    ["TopMetal1", 1381.04, 500.00], ["TopMetal1", 1381.04, 600.00], ["TopMetal1", 1381.04, 700.00], ["TopMetal1", 1381.04, 800.00],
    ["TopMetal1", 1381.04, 900.00], ["TopMetal1", 1381.04, 1000.00], ["TopMetal1", 1381.04, 1100.00], ["TopMetal1", 1444.14, 100.00],
    ["TopMetal1", 1444.14, 200.00], ["TopMetal1", 1444.14, 300.00], ["TopMetal1", 1444.14, 400.00], ["TopMetal1", 1444.14, 500.00],
    ["TopMetal1", 1444.14, 600.00], ["TopMetal1", 1444.14, 700.00], ["TopMetal1", 1444.14, 800.00], ["TopMetal1", 1444.14, 900.00],
    ["TopMetal1", 1444.14, 1000.00], ["TopMetal1", 1444.14, 1100.00], ["TopMetal1", 1499.24, 100.00], ["TopMetal1", 1499.24, 200.00],
    ["TopMetal1", 1499.24, 300.00], ["TopMetal1", 1499.24, 400.00], ["TopMetal1", 1499.24, 500.00], ["TopMetal1", 1499.24, 600.00],
    ["TopMetal1", 1499.24, 700.00], ["TopMetal1", 1499.24, 800.00], ["TopMetal1", 1499.24, 900.00], ["TopMetal1", 1499.24, 1000.00],
    ["TopMetal1", 1499.24, 1100.00], ["TopMetal1", 1553.58, 100.00], ["TopMetal1", 1553.58, 200.00], ["TopMetal1", 1553.58, 300.00],
    ["TopMetal1", 1553.58, 400.00], ["TopMetal1", 1553.58, 500.00], ["TopMetal1", 1553.58, 600.00], ["TopMetal1", 1553.58, 700.00],
    ["TopMetal1", 1553.58, 800.00], ["TopMetal1", 1553.58, 900.00], ["TopMetal1", 1553.58, 1000.00], ["TopMetal1", 1553.58, 1100.00],
    ["TopMetal1", 1599.92, 100.00], ["TopMetal1", 1599.92, 200.00], ["TopMetal1", 1599.92, 300.00], ["TopMetal1", 1599.92, 400.00],
    ["TopMetal1", 1599.92, 500.00], ["TopMetal1", 1599.92, 600.00], ["TopMetal1", 1599.92, 700.00], ["TopMetal1", 1599.92, 800.00],
    ["TopMetal1", 1599.92, 900.00], ["TopMetal1", 1599.92, 1000.00], ["TopMetal1", 1599.92, 1100.00], ["TopMetal1", 1663.02, 100.00],
    ["TopMetal1", 1663.02, 200.00], ["TopMetal1", 1663.02, 300.00], ["TopMetal1", 1663.02, 400.00], ["TopMetal1", 1663.02, 500.00],
    ["TopMetal1", 1663.02, 600.00], ["TopMetal1", 1663.02, 700.00], ["TopMetal1", 1663.02, 800.00], ["TopMetal1", 1663.02, 900.00],
    ["TopMetal1", 1663.02, 1000.00], ["TopMetal1", 1663.02, 1100.00], ["TopMetal1", 1718.12, 100.00], ["TopMetal1", 1718.12, 200.00],
    ["TopMetal1", 1718.12, 300.00], ["TopMetal1", 1718.12, 400.00], ["TopMetal1", 1718.12, 500.00], ["TopMetal1", 1718.12, 600.00],
    ["TopMetal1", 1718.12, 700.00], ["TopMetal1", 1718.12, 800.00], ["TopMetal1", 1718.12, 900.00], ["TopMetal1", 1718.12, 1000.00],
    ["TopMetal1", 1718.12, 1100.00], ["TopMetal1", 1780.50, 100.00], ["TopMetal1", 1780.50, 200.00], ["TopMetal1", 1780.50, 300.00],
    ["TopMetal1", 1780.50, 400.00], ["TopMetal1", 1780.50, 500.00], ["TopMetal1", 1780.50, 600.00], ["TopMetal1", 1780.50, 700.00],
    ["TopMetal1", 1780.50, 800.00], ["TopMetal1", 1780.50, 900.00], ["TopMetal1", 1780.50, 1000.00], ["TopMetal1", 1780.50, 1100.00],
]
