# ADDED SUPPLY METAL
# Each entry is a rail, the x range of its M8 straps and the y range of its M9 straps in um, and the centres of
# the straps added. M8 straps run east to west and M9 straps north to south, both 1.6 um wide as the grid's own.
# The M8 centres lie halfway between two existing pairs, 3.05 um clear of both, and the M9 centres 2.4 um or more
# clear of the grid's pairs.
set grid_strap_width 1.6
set grid_regions {
    {VSS {2.16 96.0} {} {M8 {6.5 31.25 56.25 81.25}} {M9 {}}}
    {VSS {2.16 220.0} {} {M8 {18.75 43.75 68.75}} {M9 {}}}
    {VDD {100.0 337.82} {} {M8 {6.5 31.25 56.25 81.25}} {M9 {}}}
    {VDD {224.0 337.82} {} {M8 {18.75 43.75 68.75}} {M9 {}}}
    {VSS {} {2.16 82.05} {M8 {}} {M9 {17.0 30.6 36.6 42.6 217.0 230.6 236.6 242.6 248.6}}}
    {VDD {} {2.16 82.05} {M8 {}} {M9 {50.0 56.6 62.6 68.6 257.4 263.4 269.4 283.2}}}
}

# The grid's own via arrays are reused at each new crossing of a rail with itself.
set grid_via_m7_m8 via7_8_544_1600_21_7_78_78
set grid_via_m8_m9 via8_9_1600_1600_14_14_114_114

# Closest approach of a new shape to a shape of another net on its layer, um
set grid_min_clearance 1.0
