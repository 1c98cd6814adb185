# SPEED GRADES
# One configuration for both grades of the block: the core clock at 1000 MHz (the default) or at 1200 MHz, with
# -D grade=1200. What differs between them (the run's name, the design description with its core period, the
# build folder and the hand-off views) is in the grade's own file; the functional mode passes the grade to the
# constraints, which take the core period from it. The block's own settings, which the ECO revision shares, are in
# signoff/block.toml.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/grade_$grade.toml"]

[vars]
grade = "1000"
