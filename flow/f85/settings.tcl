# Speed grade F85 settings, read after the base's

# Floorplan
# F85 takes the base's slot on the chip: its die is fixed at the base's 4,343.32 x 1,215.84 um
# instead of following from a utilization, and stage 1 derives the utilization that this die gives.
set die_size {4343.32 1215.84}

# The floorplan check holds the placed utilization to the figure that the fixed die gives F85's
# first synthesis, with the base's tolerance, so that it still fails on a wrong outline.
set core_utilization 0.4505

# Clock tree: port registers within 3% of the 11.76 ns period of the mean arrival, the tighter
# of the specification's two limits
set port_register_window 0.353

# The south channels are kept free of logic in global placement over their whole height (the
# base keeps the outer half): the first F85 layout packed the channel between L7 and L8 with
# repair buffers up to its mouth, where one gcell at L8's upper west corner overflowed on met1.
set south_channel_free 1.0

# Spares
# No respin is planned on this layout, so it takes no clusters for one.
set spare_respin_groups {}
