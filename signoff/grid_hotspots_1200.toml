# POWER-GRID REVISION OF THE 1200 MHz GRADE
name = "spinet_fft_1200_grid_hotspots"

# The per-pass saturation revision's patched copy, with the grade's core period.
design = "build/1200/eco/design.json"

# The netlist is the per-pass saturation revision's, so equivalence is proved against the same synthesized
# netlist.
[files]
synth = "build/1200/eco/synth/spinet_fft.synth.v"
def = "build/1200/grid/final/spinet_fft.def"
gds = "build/1200/grid/final/spinet_fft.gds"

# HAND-OFF VIEWS
# The new straps can change the LEF's supply pins and obstructions, and the rerouted nets the timing models, so
# the revision's views are committed apart, under views/grid_hotspots/1200/.

[[rebuilt]]
committed = "views/grid_hotspots/1200/spinet_fft.lef"
built = "build/1200/grid/views/spinet_fft.lef"

[[rebuilt]]
committed = "views/grid_hotspots/1200/spinet_fft.slow.lib"
built = "build/1200/grid/views/spinet_fft.slow.lib"

[[rebuilt]]
committed = "views/grid_hotspots/1200/spinet_fft.typical.lib"
built = "build/1200/grid/views/spinet_fft.typical.lib"

[[rebuilt]]
committed = "views/grid_hotspots/1200/spinet_fft.fast.lib"
built = "build/1200/grid/views/spinet_fft.fast.lib"

[[rebuilt]]
committed = "views/grid_hotspots/1200/spinet_fft.pins.txt"
built = "build/1200/grid/views/spinet_fft.pins.txt"

# PERIOD
# The specification bounds the core period at 1.0 ns; this grade's own target is 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833

# ECO SIZE
# Set before the first layout run of the ECO. It adds metal alone, so no cell may be added, removed, resized or
# moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted over every means that the plan allows in both hot corners, VDD and VSS included, with one rerun
# of the nets left with violations (derived in eco/grid_hotspots/README.rst).
[[goal]]
figure = "nets_rerouted"
max = 4130

[frozen]
start = "build/1200/eco/final/spinet_fft.def"
keep = [
    "netlist",
    "base_layers",
    "pins",
    "pin_order",
    "outline",
    "clock_tree",
]
reason = "The ECO changes metal alone. It adds M8 and M9 straps and via stacks on VDD and VSS, and reroutes the signal nets that the new shapes cut. No cell is added, removed, resized or moved, so the netlist, the cells and fill in their places, the clock tree, the pins and the outline are those of the per-pass saturation revision."
