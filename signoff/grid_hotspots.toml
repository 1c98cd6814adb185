# POWER-GRID ECO: HOT SPOTS
# The metal-only revision of each grade that make grid builds from the grade's per-pass saturation revision, with
# -D grade=1000 (the default) or 1200. It shares the block's settings with the earlier revisions, the bump sources
# and the virus's z pass as the power and IR window among them, and the SAT_PASSES crossing with the per-pass
# saturation revision. The grade's own file names the run, the patched copy's design description, the layouts
# and views of the revision, its goals and its [frozen] table.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_crossing.toml",
    "signoff/grid_hotspots_$grade.toml"]

[vars]
grade = "1000"
