# Mondego-ACS: feed points of the one-MAC outline

# Feed points of the chip grid: five TopMetal1 taps per rail, at the core
# centre and a quarter of the core width and height in from each corner. The
# grid stage writes them to build/eco1/flow/power_sources.toml, and the floorplan
# check fails when they differ from these.
[power]
sources.VDD = [
    ["TopMetal1", 520.40, 350.60],
    ["TopMetal1", 1551.60, 350.60],
    ["TopMetal1", 1036.00, 693.63],
    ["TopMetal1", 520.40, 1036.66],
    ["TopMetal1", 1551.60, 1036.66],
]
sources.VSS = [
    ["TopMetal1", 535.40, 350.60],
    ["TopMetal1", 1566.60, 350.60],
    ["TopMetal1", 1051.00, 693.63],
    ["TopMetal1", 535.40, 1036.66],
    ["TopMetal1", 1566.60, 1036.66],
]
