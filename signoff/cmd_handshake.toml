# FUNCTIONAL ECO: COMMAND HANDSHAKE AND REFUSED BIST_START
# The revision of each grade that make cmd builds from the grade's power-grid revision, with -D grade=1000 (the
# default) or 1200. It shares the block's settings and the SAT_PASSES crossing with the earlier revisions, and adds
# the core_active crossing. The grade's own file names the run, the patched copy's design description, the
# layouts and views of the revision and its goals, and its [frozen] table is generated from the netlist edit by
# make cmd-frozen.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_crossing.toml",
    "signoff/cmd_handshake_crossing.toml", "signoff/cmd_handshake_$grade.toml",
    "signoff/cmd_handshake_frozen_$grade.toml"]

[vars]
grade = "1000"
