# LOW-POWER REVISION OF THE COMPACT DERIVATIVE
# ECO 3's RTL with the power patch, on the derivative's outline, pins and spare-cell plan. The
# figures behind each setting are in the plan, Low-power revision.
source flow/variants/compact.tcl

# CLOCK TREE
# The builder took buf_16 for every cluster and trunk buffer, and those 2,021 cells drew 29.3 mW
# of the derivative's 30.2 mW of clock power. A cluster of eight register clock pins is about
# 40 fF, which buf_4 drives within the slew limit.
set cts_sink_buffer sg13g2_buf_4
set cts_tree_buffer sg13g2_buf_8
