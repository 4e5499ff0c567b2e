# Targets that no clock tree meets: the measurement must fail its skew, offset and insertion lines.
set skew_max(clk_core) 0.01
set offset_max(clk_core) 0.01
set insertion_max(clk_core) 0.1
