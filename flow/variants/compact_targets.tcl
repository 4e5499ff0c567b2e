# Targets of the floorplan check and the measurement on the compact derivative.
set utilization_target 60.0
# The release grew by 146,000 um2 of cells from global placement to the routed database (clock
# tree, hold and repair); on this core that is 5 points over the 60 % start.
set utilization_max 70.0
