# Clocks without port budgets, which leaves the port paths unconstrained.
create_clock -name clk_core -period 8.2672 [get_ports clk_core]
create_clock -name clk_reg -period 33.333 [get_ports clk_reg]
