# SPEED GRADE 1000 MHz
# Included by signoff/spinet_fft.toml with -D grade=1000. The default grade: it builds in build/ and keeps the
# run name, the rows of runs/signoff.csv and the views of the releases before the second grade.
name = "spinet_fft"

# The design description: its first clock's period is the one at which sign-off runs the bench and the workload.
design = "design.json"

[files]
synth = "build/flow/synth/spinet_fft.synth.v"
def = "build/flow/final/spinet_fft.def"
gds = "build/flow/final/spinet_fft.gds"

# HAND-OFF VIEWS
# The LEF, the timing models and the pin order of this grade are committed under views/, and each run holds them
# to the views that make views has just built from the grade's final layout.

[[rebuilt]]
committed = "views/spinet_fft.lef"
built = "build/views/spinet_fft.lef"

[[rebuilt]]
committed = "views/spinet_fft.slow.lib"
built = "build/views/spinet_fft.slow.lib"

[[rebuilt]]
committed = "views/spinet_fft.typical.lib"
built = "build/views/spinet_fft.typical.lib"

[[rebuilt]]
committed = "views/spinet_fft.fast.lib"
built = "build/views/spinet_fft.fast.lib"

[[rebuilt]]
committed = "views/spinet_fft.pins.txt"
built = "build/views/spinet_fft.pins.txt"
