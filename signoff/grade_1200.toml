# SPEED GRADE 1200 MHz
# Included by signoff/spinet_fft.toml with -D grade=1200. It builds in build/1200/, and its run and its rows of
# runs/signoff.csv are named spinet_fft_1200.
name = "spinet_fft_1200"

# The design description: its first clock's period is the one at which sign-off runs the bench and the workload.
design = "build/1200/design.json"

[files]
synth = "build/1200/flow/synth/spinet_fft.synth.v"
def = "build/1200/flow/final/spinet_fft.def"
gds = "build/1200/flow/final/spinet_fft.gds"

# HAND-OFF VIEWS
# The LEF, the timing models and the pin order of this grade are committed under views/1200/, and each run holds them
# to the views that make views has just built from the grade's final layout.

[[rebuilt]]
committed = "views/1200/spinet_fft.lef"
built = "build/1200/views/spinet_fft.lef"

[[rebuilt]]
committed = "views/1200/spinet_fft.slow.lib"
built = "build/1200/views/spinet_fft.slow.lib"

[[rebuilt]]
committed = "views/1200/spinet_fft.typical.lib"
built = "build/1200/views/spinet_fft.typical.lib"

[[rebuilt]]
committed = "views/1200/spinet_fft.fast.lib"
built = "build/1200/views/spinet_fft.fast.lib"

[[rebuilt]]
committed = "views/1200/spinet_fft.pins.txt"
built = "build/1200/views/spinet_fft.pins.txt"

# PERIOD
# The specification bounds the core period at 1.0 ns; this grade's own target is 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833
