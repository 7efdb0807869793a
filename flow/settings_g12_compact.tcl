# Creek-MSE compact derivative settings

# Floorplan
# The compact derivative lays out the grade's frozen netlist in a die of at most 32,000 um2, so it starts
# denser than the requirements' 53%. The specification (section "Compact derivative of the 1.2 GHz grade")
# derives these figures on the site and row-pair grids, and the floorplan check holds them.
set target_utilization 0.606
set aspect_ratio 1.3
set core_width 152.928
set core_height 198.720
set die_width 157.248
set die_height 203.040

# Macro plan
# The west strip and the coalescer channel give up 3 and 2 um, so that the egress strip stays 33.7 um wide. With the
# grade's plan it narrows to 28 um, and the write data registers that wr_ready enables late in the cycle spread too far.
# The filter channel stays at 18 um, the narrowest gap that still takes tapped rows beside two halos.
set lane_strip 18.0
set filter_x 31.0
set filter_channel 18.0
set coal_channel 20.0

# Global placement
# The derivative's free area between the macros needs a density of 0.596 (GPL-1004), so the release's 0.60
# leaves no room to cluster and spreads the cells evenly over it, with more wire than in the grade's larger core.
# 0.71 keeps the grade's 11.5 points above that minimum.
set place_density 0.71

# Pins
# Lane 1's FIFO settles at 97 to 148 um, north of its half of the west edge, since the register block and a stream
# table hold the south-west corner. Left to the whole half, the group landed at 24 to 34 um, and the tree to the FIFO
# took lane 1's capture insertion to 83 ps of its 90 ps limit. The group is held to the top of its half instead.
set lane1_pin_span {87.5 97.5}
