# ===========================================================================
# tnr_power_sources.toml  Chip feed points, written by power_sources.py
# ===========================================================================
# Die 194.022 x 129.330 um, feed pitch 50 um on M9

[power]
sources.VDD = [
    ["M9", 23.085, 39.665],
    ["M9", 71.685, 39.665],
    ["M9", 122.985, 39.665],
    ["M9", 171.585, 39.665],
    ["M9", 23.085, 89.665],
    ["M9", 71.685, 89.665],
    ["M9", 122.985, 89.665],
    ["M9", 171.585, 89.665],
]
sources.VSS = [
    ["M9", 46.035, 14.665],
    ["M9", 97.335, 14.665],
    ["M9", 145.935, 14.665],
    ["M9", 46.035, 64.665],
    ["M9", 97.335, 64.665],
    ["M9", 145.935, 64.665],
    ["M9", 46.035, 114.665],
    ["M9", 97.335, 114.665],
    ["M9", 145.935, 114.665],
]
