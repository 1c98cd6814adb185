# CLOCK-STAGE REVISION OF THE 1200 MHz GRADE
name = "spinet_fft_1200_clock_hotspots"

# The per-pass saturation revision's patched copy, with the grade's core period.
design = "build/1200/eco/design.json"

# Clock buffers move and are cloned and hold buffers may be added, so equivalence is proved against the
# per-pass saturation revision's synthesized netlist.
[files]
synth = "build/1200/eco/synth/spinet_fft.synth.v"
def = "build/1200/clock/final/spinet_fft.def"
gds = "build/1200/clock/final/spinet_fft.gds"

# HAND-OFF VIEWS
# Moved and cloned clock buffers change the timing models, so the revision's views are committed apart, under
# views/clock_hotspots/1200/.

[[rebuilt]]
committed = "views/clock_hotspots/1200/spinet_fft.lef"
built = "build/1200/clock/views/spinet_fft.lef"

[[rebuilt]]
committed = "views/clock_hotspots/1200/spinet_fft.slow.lib"
built = "build/1200/clock/views/spinet_fft.slow.lib"

[[rebuilt]]
committed = "views/clock_hotspots/1200/spinet_fft.typical.lib"
built = "build/1200/clock/views/spinet_fft.typical.lib"

[[rebuilt]]
committed = "views/clock_hotspots/1200/spinet_fft.fast.lib"
built = "build/1200/clock/views/spinet_fft.fast.lib"

[[rebuilt]]
committed = "views/clock_hotspots/1200/spinet_fft.pins.txt"
built = "build/1200/clock/views/spinet_fft.pins.txt"

# PERIOD
# The specification bounds the core period at 1.0 ns; this grade's own target is 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833

# ECO SIZE
# Set before the first layout run of the ECO and derived in eco/clock_hotspots/README.rst: the listed last clock
# stages move, the clones and at most one hold buffer for each moved or cloned stage's cluster are added, and the
# nets rerouted are those of the moved cells, clones and buffers, those that cross the boxes of the new cuts, VDD
# and VSS, and a fifth more for neighbours and one rerun.
[[goal]]
figure = "cells_moved"
max = 54

[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1637
