# ECO REVISION: PER-PASS SATURATION STATUS
# The revision of each grade that make eco builds from the grade's frozen final database, with -D grade=1000 (the
# default) or 1200. It shares the block's settings with the frozen revision. The grade's own file names the run,
# the patched copy's design description, the layouts and views of the revision and its goals, and its [frozen]
# table is generated from the netlist edit by make eco-frozen. The SAT_PASSES crossing has a file of its own, which
# the power-grid revision includes too.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_crossing.toml",
    "signoff/sat_passes_$grade.toml", "signoff/sat_passes_frozen_$grade.toml"]

[vars]
grade = "1000"
