# CLOCK-STAGE HOT SPOTS
# The revision of each grade that make clock builds from the grade's power-grid revision, with -D grade=1000 (the
# default) or 1200. It shares the block's settings with the earlier revisions, the bump sources and the virus's z
# pass as the power and IR window among them, and the SAT_PASSES crossing with the per-pass saturation revision.
# The grade's own file names the run, the patched copy's design description, the layouts and views of the
# revision and its goals; the [frozen] table is generated from the kept layout's changed cells.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_crossing.toml",
    "signoff/clock_hotspots_$grade.toml", "signoff/clock_hotspots_frozen_$grade.toml"]

[vars]
grade = "1000"
