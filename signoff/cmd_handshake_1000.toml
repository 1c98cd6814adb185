# COMMAND REVISION OF THE 1000 MHz GRADE
name = "spinet_fft_cmd_handshake"

# The patched copy's design description, with the grade's core period.
design = "build/cmd/design.json"

[files]
synth = "build/cmd/synth/spinet_fft.synth.v"
def = "build/cmd/final/spinet_fft.def"
gds = "build/cmd/final/spinet_fft.gds"

# HAND-OFF VIEWS
# The changed AHB-Lite cones and the swapped scan output cell change the timing models, so the revision's views
# are committed apart, under views/cmd_handshake/.

[[rebuilt]]
committed = "views/cmd_handshake/spinet_fft.lef"
built = "build/cmd/views/spinet_fft.lef"

[[rebuilt]]
committed = "views/cmd_handshake/spinet_fft.slow.lib"
built = "build/cmd/views/spinet_fft.slow.lib"

[[rebuilt]]
committed = "views/cmd_handshake/spinet_fft.typical.lib"
built = "build/cmd/views/spinet_fft.typical.lib"

[[rebuilt]]
committed = "views/cmd_handshake/spinet_fft.fast.lib"
built = "build/cmd/views/spinet_fft.fast.lib"

[[rebuilt]]
committed = "views/cmd_handshake/spinet_fft.pins.txt"
built = "build/cmd/views/spinet_fft.pins.txt"

# ECO SIZE
# Estimated from the netlist edit before the first layout run of the ECO; the derivation is in
# eco/cmd_handshake/README.rst. Every unchanged cell stays where it is.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1650
