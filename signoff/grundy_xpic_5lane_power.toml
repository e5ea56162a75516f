# Power feed points of the five-lane layout

# Feed points where the chip's TopMetal2 mesh crosses the block's straps,
# each net's straps every 100 um, from flow/feed_points.py
[power]
sources.VDD = [
    ["TopMetal1", 43.17, 50.00], ["TopMetal1", 43.17, 150.00], ["TopMetal1", 43.17, 250.00], ["TopMetal1", 43.17, 350.00],
    ["TopMetal1", 43.17, 450.00], ["TopMetal1", 43.17, 550.00], ["TopMetal1", 43.17, 650.00], ["TopMetal1", 43.17, 750.00],
    ["TopMetal1", 43.17, 850.00], ["TopMetal1", 43.17, 950.00], ["TopMetal1", 43.17, 1050.00], ["TopMetal1", 43.17, 1150.00],
    ["TopMetal1", 125.42, 50.00], ["TopMetal1", 125.42, 150.00], ["TopMetal1", 125.42, 250.00], ["TopMetal1", 125.42, 350.00],
    ["TopMetal1", 125.42, 450.00], ["TopMetal1", 125.42, 550.00], ["TopMetal1", 125.42, 650.00], ["TopMetal1", 125.42, 750.00],
    ["TopMetal1", 125.42, 850.00], ["TopMetal1", 125.42, 950.00], ["TopMetal1", 125.42, 1050.00], ["TopMetal1", 125.42, 1150.00],
    ["TopMetal1", 207.67, 50.00], ["TopMetal1", 207.67, 150.00], ["TopMetal1", 207.67, 250.00], ["TopMetal1", 207.67, 350.00],
    ["TopMetal1", 207.67, 450.00], ["TopMetal1", 207.67, 550.00], ["TopMetal1", 207.67, 650.00], ["TopMetal1", 207.67, 750.00],
    ["TopMetal1", 207.67, 850.00], ["TopMetal1", 207.67, 950.00], ["TopMetal1", 207.67, 1050.00], ["TopMetal1", 207.67, 1150.00],
    ["TopMetal1", 289.92, 50.00], ["TopMetal1", 289.92, 150.00], ["TopMetal1", 289.92, 250.00], ["TopMetal1", 289.92, 350.00],
    ["TopMetal1", 289.92, 450.00], ["TopMetal1", 289.92, 550.00], ["TopMetal1", 289.92, 650.00], ["TopMetal1", 289.92, 750.00],
    ["TopMetal1", 289.92, 850.00], ["TopMetal1", 289.92, 950.00], ["TopMetal1", 289.92, 1050.00], ["TopMetal1", 289.92, 1150.00],
    ["TopMetal1", 372.17, 50.00], ["TopMetal1", 372.17, 150.00], ["TopMetal1", 372.17, 250.00], ["TopMetal1", 372.17, 350.00],
    ["TopMetal1", 372.17, 450.00], ["TopMetal1", 372.17, 550.00], ["TopMetal1", 372.17, 650.00], ["TopMetal1", 372.17, 750.00],
    ["TopMetal1", 372.17, 850.00], ["TopMetal1", 372.17, 950.00], ["TopMetal1", 372.17, 1050.00], ["TopMetal1", 372.17, 1150.00],
    ["TopMetal1", 454.42, 50.00], ["TopMetal1", 454.42, 150.00], ["TopMetal1", 454.42, 250.00], ["TopMetal1", 454.42, 350.00],
    ["TopMetal1", 454.42, 450.00], ["TopMetal1", 454.42, 550.00], ["TopMetal1", 454.42, 650.00], ["TopMetal1", 454.42, 750.00],
    ["TopMetal1", 454.42, 850.00], ["TopMetal1", 454.42, 950.00], ["TopMetal1", 454.42, 1050.00], ["TopMetal1", 454.42, 1150.00],
    ["TopMetal1", 501.24, 50.00], ["TopMetal1", 501.24, 150.00], ["TopMetal1", 501.24, 250.00], ["TopMetal1", 501.24, 350.00],
    ["TopMetal1", 501.24, 450.00], ["TopMetal1", 501.24, 550.00], ["TopMetal1", 501.24, 650.00], ["TopMetal1", 501.24, 750.00],
    ["TopMetal1", 501.24, 850.00], ["TopMetal1", 501.24, 950.00], ["TopMetal1", 501.24, 1050.00], ["TopMetal1", 501.24, 1150.00],
    ["TopMetal1", 536.67, 50.00], ["TopMetal1", 536.67, 150.00], ["TopMetal1", 536.67, 250.00], ["TopMetal1", 536.67, 350.00],
    ["TopMetal1", 536.67, 450.00], ["TopMetal1", 536.67, 550.00], ["TopMetal1", 536.67, 650.00], ["TopMetal1", 536.67, 750.00],
    ["TopMetal1", 536.67, 850.00], ["TopMetal1", 536.67, 950.00], ["TopMetal1", 536.67, 1050.00], ["TopMetal1", 536.67, 1150.00],
    ["TopMetal1", 594.71, 50.00], ["TopMetal1", 594.71, 150.00], ["TopMetal1", 594.71, 250.00], ["TopMetal1", 594.71, 350.00],
    ["TopMetal1", 594.71, 450.00], ["TopMetal1", 594.71, 550.00], ["TopMetal1", 594.71, 650.00], ["TopMetal1", 594.71, 750.00],
    ["TopMetal1", 594.71, 850.00], ["TopMetal1", 594.71, 950.00], ["TopMetal1", 594.71, 1050.00], ["TopMetal1", 594.71, 1150.00],
    ["TopMetal1", 639.91, 50.00], ["TopMetal1", 639.91, 150.00], ["TopMetal1", 639.91, 250.00], ["TopMetal1", 639.91, 350.00],
    ["TopMetal1", 639.91, 450.00], ["TopMetal1", 639.91, 550.00], ["TopMetal1", 639.91, 650.00], ["TopMetal1", 639.91, 750.00],
    ["TopMetal1", 639.91, 850.00], ["TopMetal1", 639.91, 950.00], ["TopMetal1", 639.91, 1050.00], ["TopMetal1", 639.91, 1150.00],
    ["TopMetal1", 692.94, 50.00], ["TopMetal1", 692.94, 150.00], ["TopMetal1", 692.94, 250.00], ["TopMetal1", 692.94, 350.00],
    ["TopMetal1", 692.94, 450.00], ["TopMetal1", 692.94, 550.00], ["TopMetal1", 692.94, 650.00], ["TopMetal1", 692.94, 750.00],
    ["TopMetal1", 692.94, 850.00], ["TopMetal1", 692.94, 950.00], ["TopMetal1", 692.94, 1050.00], ["TopMetal1", 692.94, 1150.00],
    ["TopMetal1", 770.51, 50.00], ["TopMetal1", 770.51, 150.00], ["TopMetal1", 770.51, 250.00], ["TopMetal1", 770.51, 350.00],
    ["TopMetal1", 770.51, 450.00], ["TopMetal1", 770.51, 550.00], ["TopMetal1", 770.51, 650.00], ["TopMetal1", 770.51, 750.00],
    ["TopMetal1", 770.51, 850.00], ["TopMetal1", 770.51, 950.00], ["TopMetal1", 770.51, 1050.00], ["TopMetal1", 770.51, 1150.00],
    ["TopMetal1", 848.07, 50.00], ["TopMetal1", 848.07, 150.00], ["TopMetal1", 848.07, 250.00], ["TopMetal1", 848.07, 350.00],
    ["TopMetal1", 848.07, 450.00], ["TopMetal1", 848.07, 550.00], ["TopMetal1", 848.07, 650.00], ["TopMetal1", 848.07, 750.00],
    ["TopMetal1", 848.07, 850.00], ["TopMetal1", 848.07, 950.00], ["TopMetal1", 848.07, 1050.00], ["TopMetal1", 848.07, 1150.00],
    ["TopMetal1", 925.63, 50.00], ["TopMetal1", 925.63, 150.00], ["TopMetal1", 925.63, 250.00], ["TopMetal1", 925.63, 350.00],
    ["TopMetal1", 925.63, 450.00], ["TopMetal1", 925.63, 550.00], ["TopMetal1", 925.63, 650.00], ["TopMetal1", 925.63, 750.00],
    ["TopMetal1", 925.63, 850.00], ["TopMetal1", 925.63, 950.00], ["TopMetal1", 925.63, 1050.00], ["TopMetal1", 925.63, 1150.00],
    ["TopMetal1", 1003.20, 50.00], ["TopMetal1", 1003.20, 150.00], ["TopMetal1", 1003.20, 250.00], ["TopMetal1", 1003.20, 350.00],
    ["TopMetal1", 1003.20, 450.00], ["TopMetal1", 1003.20, 550.00], ["TopMetal1", 1003.20, 650.00], ["TopMetal1", 1003.20, 750.00],
    ["TopMetal1", 1003.20, 850.00], ["TopMetal1", 1003.20, 950.00], ["TopMetal1", 1003.20, 1050.00], ["TopMetal1", 1003.20, 1150.00],
    ["TopMetal1", 1080.76, 50.00], ["TopMetal1", 1080.76, 150.00], ["TopMetal1", 1080.76, 250.00], ["TopMetal1", 1080.76, 350.00],
    ["TopMetal1", 1080.76, 450.00], ["TopMetal1", 1080.76, 550.00], ["TopMetal1", 1080.76, 650.00], ["TopMetal1", 1080.76, 750.00],
    ["TopMetal1", 1080.76, 850.00], ["TopMetal1", 1080.76, 950.00], ["TopMetal1", 1080.76, 1050.00], ["TopMetal1", 1080.76, 1150.00],
    ["TopMetal1", 1158.33, 50.00], ["TopMetal1", 1158.33, 150.00], ["TopMetal1", 1158.33, 250.00], ["TopMetal1", 1158.33, 350.00],
    ["TopMetal1", 1158.33, 450.00], ["TopMetal1", 1158.33, 550.00], ["TopMetal1", 1158.33, 650.00], ["TopMetal1", 1158.33, 750.00],
    ["TopMetal1", 1158.33, 850.00], ["TopMetal1", 1158.33, 950.00], ["TopMetal1", 1158.33, 1050.00], ["TopMetal1", 1158.33, 1150.00],
    ["TopMetal1", 1235.89, 50.00], ["TopMetal1", 1235.89, 150.00], ["TopMetal1", 1235.89, 250.00], ["TopMetal1", 1235.89, 350.00],
    ["TopMetal1", 1235.89, 450.00], ["TopMetal1", 1235.89, 550.00], ["TopMetal1", 1235.89, 650.00], ["TopMetal1", 1235.89, 750.00],
    ["TopMetal1", 1235.89, 850.00], ["TopMetal1", 1235.89, 950.00], ["TopMetal1", 1235.89, 1050.00], ["TopMetal1", 1235.89, 1150.00],
    ["TopMetal1", 1313.45, 50.00], ["TopMetal1", 1313.45, 150.00], ["TopMetal1", 1313.45, 250.00], ["TopMetal1", 1313.45, 350.00],
    ["TopMetal1", 1313.45, 450.00], ["TopMetal1", 1313.45, 550.00], ["TopMetal1", 1313.45, 650.00], ["TopMetal1", 1313.45, 750.00],
    ["TopMetal1", 1313.45, 850.00], ["TopMetal1", 1313.45, 950.00], ["TopMetal1", 1313.45, 1050.00], ["TopMetal1", 1313.45, 1150.00],
    ["TopMetal1", 1391.02, 50.00], ["TopMetal1", 1391.02, 150.00], ["TopMetal1", 1391.02, 250.00], ["TopMetal1", 1391.02, 350.00],
    ["TopMetal1", 1391.02, 450.00], ["TopMetal1", 1391.02, 550.00], ["TopMetal1", 1391.02, 650.00], ["TopMetal1", 1391.02, 750.00],
    ["TopMetal1", 1391.02, 850.00], ["TopMetal1", 1391.02, 950.00], ["TopMetal1", 1391.02, 1050.00], ["TopMetal1", 1391.02, 1150.00],
    ["TopMetal1", 1446.71, 50.00], ["TopMetal1", 1446.71, 150.00], ["TopMetal1", 1446.71, 250.00], ["TopMetal1", 1446.71, 350.00],
    ["TopMetal1", 1446.71, 450.00], ["TopMetal1", 1446.71, 550.00], ["TopMetal1", 1446.71, 650.00], ["TopMetal1", 1446.71, 750.00],
    ["TopMetal1", 1446.71, 850.00], ["TopMetal1", 1446.71, 950.00], ["TopMetal1", 1446.71, 1050.00], ["TopMetal1", 1446.71, 1150.00],
    ["TopMetal1", 1491.91, 50.00], ["TopMetal1", 1491.91, 150.00], ["TopMetal1", 1491.91, 250.00], ["TopMetal1", 1491.91, 350.00],
    ["TopMetal1", 1491.91, 450.00], ["TopMetal1", 1491.91, 550.00], ["TopMetal1", 1491.91, 650.00], ["TopMetal1", 1491.91, 750.00],
    ["TopMetal1", 1491.91, 850.00], ["TopMetal1", 1491.91, 950.00], ["TopMetal1", 1491.91, 1050.00], ["TopMetal1", 1491.91, 1150.00],
    ["TopMetal1", 1515.02, 50.00], ["TopMetal1", 1515.02, 150.00], ["TopMetal1", 1515.02, 250.00], ["TopMetal1", 1515.02, 350.00],
    ["TopMetal1", 1515.02, 450.00], ["TopMetal1", 1515.02, 550.00], ["TopMetal1", 1515.02, 650.00], ["TopMetal1", 1515.02, 750.00],
    ["TopMetal1", 1515.02, 850.00], ["TopMetal1", 1515.02, 950.00], ["TopMetal1", 1515.02, 1050.00], ["TopMetal1", 1515.02, 1150.00],
    ["TopMetal1", 1540.53, 50.00], ["TopMetal1", 1540.53, 150.00], ["TopMetal1", 1540.53, 250.00], ["TopMetal1", 1540.53, 350.00],
    ["TopMetal1", 1540.53, 450.00], ["TopMetal1", 1540.53, 550.00], ["TopMetal1", 1540.53, 650.00], ["TopMetal1", 1540.53, 750.00],
    ["TopMetal1", 1540.53, 850.00], ["TopMetal1", 1540.53, 950.00], ["TopMetal1", 1540.53, 1050.00], ["TopMetal1", 1540.53, 1150.00],
    ["TopMetal1", 1585.73, 50.00], ["TopMetal1", 1585.73, 150.00], ["TopMetal1", 1585.73, 250.00], ["TopMetal1", 1585.73, 350.00],
    ["TopMetal1", 1585.73, 450.00], ["TopMetal1", 1585.73, 550.00], ["TopMetal1", 1585.73, 650.00], ["TopMetal1", 1585.73, 750.00],
    ["TopMetal1", 1585.73, 850.00], ["TopMetal1", 1585.73, 950.00], ["TopMetal1", 1585.73, 1050.00], ["TopMetal1", 1585.73, 1150.00],
    ["TopMetal1", 1624.22, 50.00], ["TopMetal1", 1624.22, 150.00], ["TopMetal1", 1624.22, 250.00], ["TopMetal1", 1624.22, 350.00],
    ["TopMetal1", 1624.22, 450.00], ["TopMetal1", 1624.22, 550.00], ["TopMetal1", 1624.22, 650.00], ["TopMetal1", 1624.22, 750.00],
    ["TopMetal1", 1624.22, 850.00], ["TopMetal1", 1624.22, 950.00], ["TopMetal1", 1624.22, 1050.00], ["TopMetal1", 1624.22, 1150.00],
    ["TopMetal1", 1665.11, 50.00], ["TopMetal1", 1665.11, 150.00], ["TopMetal1", 1665.11, 250.00], ["TopMetal1", 1665.11, 350.00],
    ["TopMetal1", 1665.11, 450.00], ["TopMetal1", 1665.11, 550.00], ["TopMetal1", 1665.11, 650.00], ["TopMetal1", 1665.11, 750.00],
    ["TopMetal1", 1665.11, 850.00], ["TopMetal1", 1665.11, 950.00], ["TopMetal1", 1665.11, 1050.00], ["TopMetal1", 1665.11, 1150.00],
    ["TopMetal1", 1710.31, 50.00], ["TopMetal1", 1710.31, 150.00], ["TopMetal1", 1710.31, 250.00], ["TopMetal1", 1710.31, 350.00],
    ["TopMetal1", 1710.31, 450.00], ["TopMetal1", 1710.31, 550.00], ["TopMetal1", 1710.31, 650.00], ["TopMetal1", 1710.31, 750.00],
    ["TopMetal1", 1710.31, 850.00], ["TopMetal1", 1710.31, 950.00], ["TopMetal1", 1710.31, 1050.00], ["TopMetal1", 1710.31, 1150.00],
    ["TopMetal1", 1733.66, 50.00], ["TopMetal1", 1733.66, 150.00], ["TopMetal1", 1733.66, 250.00], ["TopMetal1", 1733.66, 350.00],
    ["TopMetal1", 1733.66, 450.00], ["TopMetal1", 1733.66, 550.00], ["TopMetal1", 1733.66, 650.00], ["TopMetal1", 1733.66, 750.00],
    ["TopMetal1", 1733.66, 850.00], ["TopMetal1", 1733.66, 950.00], ["TopMetal1", 1733.66, 1050.00], ["TopMetal1", 1733.66, 1150.00],
    ["TopMetal1", 1759.41, 50.00], ["TopMetal1", 1759.41, 150.00], ["TopMetal1", 1759.41, 250.00], ["TopMetal1", 1759.41, 350.00],
    ["TopMetal1", 1759.41, 450.00], ["TopMetal1", 1759.41, 550.00], ["TopMetal1", 1759.41, 650.00], ["TopMetal1", 1759.41, 750.00],
    ["TopMetal1", 1759.41, 850.00], ["TopMetal1", 1759.41, 950.00], ["TopMetal1", 1759.41, 1050.00], ["TopMetal1", 1759.41, 1150.00],
    ["TopMetal1", 1804.61, 50.00], ["TopMetal1", 1804.61, 150.00], ["TopMetal1", 1804.61, 250.00], ["TopMetal1", 1804.61, 350.00],
    ["TopMetal1", 1804.61, 450.00], ["TopMetal1", 1804.61, 550.00], ["TopMetal1", 1804.61, 650.00], ["TopMetal1", 1804.61, 750.00],
    ["TopMetal1", 1804.61, 850.00], ["TopMetal1", 1804.61, 950.00], ["TopMetal1", 1804.61, 1050.00], ["TopMetal1", 1804.61, 1150.00],
    ["TopMetal1", 1843.10, 50.00], ["TopMetal1", 1843.10, 150.00], ["TopMetal1", 1843.10, 250.00], ["TopMetal1", 1843.10, 350.00],
    ["TopMetal1", 1843.10, 450.00], ["TopMetal1", 1843.10, 550.00], ["TopMetal1", 1843.10, 650.00], ["TopMetal1", 1843.10, 750.00],
    ["TopMetal1", 1843.10, 850.00], ["TopMetal1", 1843.10, 950.00], ["TopMetal1", 1843.10, 1050.00], ["TopMetal1", 1843.10, 1150.00],
    ["TopMetal1", 1883.99, 50.00], ["TopMetal1", 1883.99, 150.00], ["TopMetal1", 1883.99, 250.00], ["TopMetal1", 1883.99, 350.00],
    ["TopMetal1", 1883.99, 450.00], ["TopMetal1", 1883.99, 550.00], ["TopMetal1", 1883.99, 650.00], ["TopMetal1", 1883.99, 750.00],
    ["TopMetal1", 1883.99, 850.00], ["TopMetal1", 1883.99, 950.00], ["TopMetal1", 1883.99, 1050.00], ["TopMetal1", 1883.99, 1150.00],
    ["TopMetal1", 1929.19, 50.00], ["TopMetal1", 1929.19, 150.00], ["TopMetal1", 1929.19, 250.00], ["TopMetal1", 1929.19, 350.00],
    ["TopMetal1", 1929.19, 450.00], ["TopMetal1", 1929.19, 550.00], ["TopMetal1", 1929.19, 650.00], ["TopMetal1", 1929.19, 750.00],
    ["TopMetal1", 1929.19, 850.00], ["TopMetal1", 1929.19, 950.00], ["TopMetal1", 1929.19, 1050.00], ["TopMetal1", 1929.19, 1150.00],
    ["TopMetal1", 1960.58, 50.00], ["TopMetal1", 1960.58, 150.00], ["TopMetal1", 1960.58, 250.00], ["TopMetal1", 1960.58, 350.00],
    ["TopMetal1", 1960.58, 450.00], ["TopMetal1", 1960.58, 550.00], ["TopMetal1", 1960.58, 650.00], ["TopMetal1", 1960.58, 750.00],
    ["TopMetal1", 1960.58, 850.00], ["TopMetal1", 1960.58, 950.00], ["TopMetal1", 1960.58, 1050.00], ["TopMetal1", 1960.58, 1150.00],
]
sources.VSS = [
    ["TopMetal1", 48.37, 100.00], ["TopMetal1", 48.37, 200.00], ["TopMetal1", 48.37, 300.00], ["TopMetal1", 48.37, 400.00],
    ["TopMetal1", 48.37, 500.00], ["TopMetal1", 48.37, 600.00], ["TopMetal1", 48.37, 700.00], ["TopMetal1", 48.37, 800.00],
    ["TopMetal1", 48.37, 900.00], ["TopMetal1", 48.37, 1000.00], ["TopMetal1", 48.37, 1100.00], ["TopMetal1", 48.37, 1200.00],
    ["TopMetal1", 130.62, 100.00], ["TopMetal1", 130.62, 200.00], ["TopMetal1", 130.62, 300.00], ["TopMetal1", 130.62, 400.00],
    ["TopMetal1", 130.62, 500.00], ["TopMetal1", 130.62, 600.00], ["TopMetal1", 130.62, 700.00], ["TopMetal1", 130.62, 800.00],
    ["TopMetal1", 130.62, 900.00], ["TopMetal1", 130.62, 1000.00], ["TopMetal1", 130.62, 1100.00], ["TopMetal1", 130.62, 1200.00],
    ["TopMetal1", 212.87, 100.00], ["TopMetal1", 212.87, 200.00], ["TopMetal1", 212.87, 300.00], ["TopMetal1", 212.87, 400.00],
    ["TopMetal1", 212.87, 500.00], ["TopMetal1", 212.87, 600.00], ["TopMetal1", 212.87, 700.00], ["TopMetal1", 212.87, 800.00],
    ["TopMetal1", 212.87, 900.00], ["TopMetal1", 212.87, 1000.00], ["TopMetal1", 212.87, 1100.00], ["TopMetal1", 212.87, 1200.00],
    ["TopMetal1", 295.12, 100.00], ["TopMetal1", 295.12, 200.00], ["TopMetal1", 295.12, 300.00], ["TopMetal1", 295.12, 400.00],
    ["TopMetal1", 295.12, 500.00], ["TopMetal1", 295.12, 600.00], ["TopMetal1", 295.12, 700.00], ["TopMetal1", 295.12, 800.00],
    ["TopMetal1", 295.12, 900.00], ["TopMetal1", 295.12, 1000.00], ["TopMetal1", 295.12, 1100.00], ["TopMetal1", 295.12, 1200.00],
    ["TopMetal1", 377.37, 100.00], ["TopMetal1", 377.37, 200.00], ["TopMetal1", 377.37, 300.00], ["TopMetal1", 377.37, 400.00],
    ["TopMetal1", 377.37, 500.00], ["TopMetal1", 377.37, 600.00], ["TopMetal1", 377.37, 700.00], ["TopMetal1", 377.37, 800.00],
    ["TopMetal1", 377.37, 900.00], ["TopMetal1", 377.37, 1000.00], ["TopMetal1", 377.37, 1100.00], ["TopMetal1", 377.37, 1200.00],
    ["TopMetal1", 459.62, 100.00], ["TopMetal1", 459.62, 200.00], ["TopMetal1", 459.62, 300.00], ["TopMetal1", 459.62, 400.00],
    ["TopMetal1", 459.62, 500.00], ["TopMetal1", 459.62, 600.00], ["TopMetal1", 459.62, 700.00], ["TopMetal1", 459.62, 800.00],
    ["TopMetal1", 459.62, 900.00], ["TopMetal1", 459.62, 1000.00], ["TopMetal1", 459.62, 1100.00], ["TopMetal1", 459.62, 1200.00],
    ["TopMetal1", 506.44, 100.00], ["TopMetal1", 506.44, 200.00], ["TopMetal1", 506.44, 300.00], ["TopMetal1", 506.44, 400.00],
    ["TopMetal1", 506.44, 500.00], ["TopMetal1", 506.44, 600.00], ["TopMetal1", 506.44, 700.00], ["TopMetal1", 506.44, 800.00],
    ["TopMetal1", 506.44, 900.00], ["TopMetal1", 506.44, 1000.00], ["TopMetal1", 506.44, 1100.00], ["TopMetal1", 506.44, 1200.00],
    ["TopMetal1", 541.87, 100.00], ["TopMetal1", 541.87, 200.00], ["TopMetal1", 541.87, 300.00], ["TopMetal1", 541.87, 400.00],
    ["TopMetal1", 541.87, 500.00], ["TopMetal1", 541.87, 600.00], ["TopMetal1", 541.87, 700.00], ["TopMetal1", 541.87, 800.00],
    ["TopMetal1", 541.87, 900.00], ["TopMetal1", 541.87, 1000.00], ["TopMetal1", 541.87, 1100.00], ["TopMetal1", 541.87, 1200.00],
    ["TopMetal1", 614.12, 100.00], ["TopMetal1", 614.12, 200.00], ["TopMetal1", 614.12, 300.00], ["TopMetal1", 614.12, 400.00],
    ["TopMetal1", 614.12, 500.00], ["TopMetal1", 614.12, 600.00], ["TopMetal1", 614.12, 700.00], ["TopMetal1", 614.12, 800.00],
    ["TopMetal1", 614.12, 900.00], ["TopMetal1", 614.12, 1000.00], ["TopMetal1", 614.12, 1100.00], ["TopMetal1", 614.12, 1200.00],
    ["TopMetal1", 698.14, 100.00], ["TopMetal1", 698.14, 200.00], ["TopMetal1", 698.14, 300.00], ["TopMetal1", 698.14, 400.00],
    ["TopMetal1", 698.14, 500.00], ["TopMetal1", 698.14, 600.00], ["TopMetal1", 698.14, 700.00], ["TopMetal1", 698.14, 800.00],
    ["TopMetal1", 698.14, 900.00], ["TopMetal1", 698.14, 1000.00], ["TopMetal1", 698.14, 1100.00], ["TopMetal1", 698.14, 1200.00],
    ["TopMetal1", 775.71, 100.00], ["TopMetal1", 775.71, 200.00], ["TopMetal1", 775.71, 300.00], ["TopMetal1", 775.71, 400.00],
    ["TopMetal1", 775.71, 500.00], ["TopMetal1", 775.71, 600.00], ["TopMetal1", 775.71, 700.00], ["TopMetal1", 775.71, 800.00],
    ["TopMetal1", 775.71, 900.00], ["TopMetal1", 775.71, 1000.00], ["TopMetal1", 775.71, 1100.00], ["TopMetal1", 775.71, 1200.00],
    ["TopMetal1", 853.27, 100.00], ["TopMetal1", 853.27, 200.00], ["TopMetal1", 853.27, 300.00], ["TopMetal1", 853.27, 400.00],
    ["TopMetal1", 853.27, 500.00], ["TopMetal1", 853.27, 600.00], ["TopMetal1", 853.27, 700.00], ["TopMetal1", 853.27, 800.00],
    ["TopMetal1", 853.27, 900.00], ["TopMetal1", 853.27, 1000.00], ["TopMetal1", 853.27, 1100.00], ["TopMetal1", 853.27, 1200.00],
    ["TopMetal1", 930.83, 100.00], ["TopMetal1", 930.83, 200.00], ["TopMetal1", 930.83, 300.00], ["TopMetal1", 930.83, 400.00],
    ["TopMetal1", 930.83, 500.00], ["TopMetal1", 930.83, 600.00], ["TopMetal1", 930.83, 700.00], ["TopMetal1", 930.83, 800.00],
    ["TopMetal1", 930.83, 900.00], ["TopMetal1", 930.83, 1000.00], ["TopMetal1", 930.83, 1100.00], ["TopMetal1", 930.83, 1200.00],
    ["TopMetal1", 1008.40, 100.00], ["TopMetal1", 1008.40, 200.00], ["TopMetal1", 1008.40, 300.00], ["TopMetal1", 1008.40, 400.00],
    ["TopMetal1", 1008.40, 500.00], ["TopMetal1", 1008.40, 600.00], ["TopMetal1", 1008.40, 700.00], ["TopMetal1", 1008.40, 800.00],
    ["TopMetal1", 1008.40, 900.00], ["TopMetal1", 1008.40, 1000.00], ["TopMetal1", 1008.40, 1100.00], ["TopMetal1", 1008.40, 1200.00],
    ["TopMetal1", 1085.96, 100.00], ["TopMetal1", 1085.96, 200.00], ["TopMetal1", 1085.96, 300.00], ["TopMetal1", 1085.96, 400.00],
    ["TopMetal1", 1085.96, 500.00], ["TopMetal1", 1085.96, 600.00], ["TopMetal1", 1085.96, 700.00], ["TopMetal1", 1085.96, 800.00],
    ["TopMetal1", 1085.96, 900.00], ["TopMetal1", 1085.96, 1000.00], ["TopMetal1", 1085.96, 1100.00], ["TopMetal1", 1085.96, 1200.00],
    ["TopMetal1", 1163.53, 100.00], ["TopMetal1", 1163.53, 200.00], ["TopMetal1", 1163.53, 300.00], ["TopMetal1", 1163.53, 400.00],
    ["TopMetal1", 1163.53, 500.00], ["TopMetal1", 1163.53, 600.00], ["TopMetal1", 1163.53, 700.00], ["TopMetal1", 1163.53, 800.00],
    ["TopMetal1", 1163.53, 900.00], ["TopMetal1", 1163.53, 1000.00], ["TopMetal1", 1163.53, 1100.00], ["TopMetal1", 1163.53, 1200.00],
    ["TopMetal1", 1241.09, 100.00], ["TopMetal1", 1241.09, 200.00], ["TopMetal1", 1241.09, 300.00], ["TopMetal1", 1241.09, 400.00],
    ["TopMetal1", 1241.09, 500.00], ["TopMetal1", 1241.09, 600.00], ["TopMetal1", 1241.09, 700.00], ["TopMetal1", 1241.09, 800.00],
    ["TopMetal1", 1241.09, 900.00], ["TopMetal1", 1241.09, 1000.00], ["TopMetal1", 1241.09, 1100.00], ["TopMetal1", 1241.09, 1200.00],
    ["TopMetal1", 1318.65, 100.00], ["TopMetal1", 1318.65, 200.00], ["TopMetal1", 1318.65, 300.00], ["TopMetal1", 1318.65, 400.00],
    ["TopMetal1", 1318.65, 500.00], ["TopMetal1", 1318.65, 600.00], ["TopMetal1", 1318.65, 700.00], ["TopMetal1", 1318.65, 800.00],
    ["TopMetal1", 1318.65, 900.00], ["TopMetal1", 1318.65, 1000.00], ["TopMetal1", 1318.65, 1100.00], ["TopMetal1", 1318.65, 1200.00],
    ["TopMetal1", 1396.22, 100.00], ["TopMetal1", 1396.22, 200.00], ["TopMetal1", 1396.22, 300.00], ["TopMetal1", 1396.22, 400.00],
    ["TopMetal1", 1396.22, 500.00], ["TopMetal1", 1396.22, 600.00], ["TopMetal1", 1396.22, 700.00], ["TopMetal1", 1396.22, 800.00],
    ["TopMetal1", 1396.22, 900.00], ["TopMetal1", 1396.22, 1000.00], ["TopMetal1", 1396.22, 1100.00], ["TopMetal1", 1396.22, 1200.00],
    ["TopMetal1", 1466.12, 100.00], ["TopMetal1", 1466.12, 200.00], ["TopMetal1", 1466.12, 300.00], ["TopMetal1", 1466.12, 400.00],
    ["TopMetal1", 1466.12, 500.00], ["TopMetal1", 1466.12, 600.00], ["TopMetal1", 1466.12, 700.00], ["TopMetal1", 1466.12, 800.00],
    ["TopMetal1", 1466.12, 900.00], ["TopMetal1", 1466.12, 1000.00], ["TopMetal1", 1466.12, 1100.00], ["TopMetal1", 1466.12, 1200.00],
    ["TopMetal1", 1520.22, 100.00], ["TopMetal1", 1520.22, 200.00], ["TopMetal1", 1520.22, 300.00], ["TopMetal1", 1520.22, 400.00],
    ["TopMetal1", 1520.22, 500.00], ["TopMetal1", 1520.22, 600.00], ["TopMetal1", 1520.22, 700.00], ["TopMetal1", 1520.22, 800.00],
    ["TopMetal1", 1520.22, 900.00], ["TopMetal1", 1520.22, 1000.00], ["TopMetal1", 1520.22, 1100.00], ["TopMetal1", 1520.22, 1200.00],
    ["TopMetal1", 1566.32, 100.00], ["TopMetal1", 1566.32, 200.00], ["TopMetal1", 1566.32, 300.00], ["TopMetal1", 1566.32, 400.00],
    ["TopMetal1", 1566.32, 500.00], ["TopMetal1", 1566.32, 600.00], ["TopMetal1", 1566.32, 700.00], ["TopMetal1", 1566.32, 800.00],
    ["TopMetal1", 1566.32, 900.00], ["TopMetal1", 1566.32, 1000.00], ["TopMetal1", 1566.32, 1100.00], ["TopMetal1", 1566.32, 1200.00],
    ["TopMetal1", 1629.42, 100.00], ["TopMetal1", 1629.42, 200.00], ["TopMetal1", 1629.42, 300.00], ["TopMetal1", 1629.42, 400.00],
    ["TopMetal1", 1629.42, 500.00], ["TopMetal1", 1629.42, 600.00], ["TopMetal1", 1629.42, 700.00], ["TopMetal1", 1629.42, 800.00],
    ["TopMetal1", 1629.42, 900.00], ["TopMetal1", 1629.42, 1000.00], ["TopMetal1", 1629.42, 1100.00], ["TopMetal1", 1629.42, 1200.00],
    ["TopMetal1", 1684.52, 100.00], ["TopMetal1", 1684.52, 200.00], ["TopMetal1", 1684.52, 300.00], ["TopMetal1", 1684.52, 400.00],
    ["TopMetal1", 1684.52, 500.00], ["TopMetal1", 1684.52, 600.00], ["TopMetal1", 1684.52, 700.00], ["TopMetal1", 1684.52, 800.00],
    ["TopMetal1", 1684.52, 900.00], ["TopMetal1", 1684.52, 1000.00], ["TopMetal1", 1684.52, 1100.00], ["TopMetal1", 1684.52, 1200.00],
    ["TopMetal1", 1738.86, 100.00], ["TopMetal1", 1738.86, 200.00], ["TopMetal1", 1738.86, 300.00], ["TopMetal1", 1738.86, 400.00],
    ["TopMetal1", 1738.86, 500.00], ["TopMetal1", 1738.86, 600.00], ["TopMetal1", 1738.86, 700.00], ["TopMetal1", 1738.86, 800.00],
    ["TopMetal1", 1738.86, 900.00], ["TopMetal1", 1738.86, 1000.00], ["TopMetal1", 1738.86, 1100.00], ["TopMetal1", 1738.86, 1200.00],
    ["TopMetal1", 1785.20, 100.00], ["TopMetal1", 1785.20, 200.00], ["TopMetal1", 1785.20, 300.00], ["TopMetal1", 1785.20, 400.00],
    ["TopMetal1", 1785.20, 500.00], ["TopMetal1", 1785.20, 600.00], ["TopMetal1", 1785.20, 700.00], ["TopMetal1", 1785.20, 800.00],
    ["TopMetal1", 1785.20, 900.00], ["TopMetal1", 1785.20, 1000.00], ["TopMetal1", 1785.20, 1100.00], ["TopMetal1", 1785.20, 1200.00],
    ["TopMetal1", 1848.30, 100.00], ["TopMetal1", 1848.30, 200.00], ["TopMetal1", 1848.30, 300.00], ["TopMetal1", 1848.30, 400.00],
    ["TopMetal1", 1848.30, 500.00], ["TopMetal1", 1848.30, 600.00], ["TopMetal1", 1848.30, 700.00], ["TopMetal1", 1848.30, 800.00],
    ["TopMetal1", 1848.30, 900.00], ["TopMetal1", 1848.30, 1000.00], ["TopMetal1", 1848.30, 1100.00], ["TopMetal1", 1848.30, 1200.00],
    ["TopMetal1", 1903.40, 100.00], ["TopMetal1", 1903.40, 200.00], ["TopMetal1", 1903.40, 300.00], ["TopMetal1", 1903.40, 400.00],
    ["TopMetal1", 1903.40, 500.00], ["TopMetal1", 1903.40, 600.00], ["TopMetal1", 1903.40, 700.00], ["TopMetal1", 1903.40, 800.00],
    ["TopMetal1", 1903.40, 900.00], ["TopMetal1", 1903.40, 1000.00], ["TopMetal1", 1903.40, 1100.00], ["TopMetal1", 1903.40, 1200.00],
    ["TopMetal1", 1965.78, 100.00], ["TopMetal1", 1965.78, 200.00], ["TopMetal1", 1965.78, 300.00], ["TopMetal1", 1965.78, 400.00],
    ["TopMetal1", 1965.78, 500.00], ["TopMetal1", 1965.78, 600.00], ["TopMetal1", 1965.78, 700.00], ["TopMetal1", 1965.78, 800.00],
    ["TopMetal1", 1965.78, 900.00], ["TopMetal1", 1965.78, 1000.00], ["TopMetal1", 1965.78, 1100.00], ["TopMetal1", 1965.78, 1200.00],
]
