# ===========================================================================
# tnr_power_sources.toml  Chip feed points, written by power_sources.py
# ===========================================================================
# Die 190.350 x 126.900 um, feed pitch 50 um on M9

[power]
sources.VDD = [
    ["M9", 20.385, 38.450],
    ["M9", 68.985, 38.450],
    ["M9", 120.285, 38.450],
    ["M9", 168.885, 38.450],
    ["M9", 20.385, 88.450],
    ["M9", 68.985, 88.450],
    ["M9", 120.285, 88.450],
    ["M9", 168.885, 88.450],
]
sources.VSS = [
    ["M9", 46.035, 13.450],
    ["M9", 94.635, 13.450],
    ["M9", 145.935, 13.450],
    ["M9", 46.035, 63.450],
    ["M9", 94.635, 63.450],
    ["M9", 145.935, 63.450],
    ["M9", 46.035, 113.450],
    ["M9", 94.635, 113.450],
    ["M9", 145.935, 113.450],
]
