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

# SPARE FLOPS
# Each group's spare flops hang on a clock gate of their own, its enable tied low and its test
# enable on scan_en, so that they shift with the chains and hold still otherwise. A metal-only
# change that uses one of them ties the group's gate enable high.
set spare_clock_gate sg13g2_slgcp_1
