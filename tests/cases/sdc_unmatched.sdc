# The functional constraints plus a budget on a port that the block does not have.
source flow/constraints/func.sdc
set_input_delay -clock clk_core 1.0 [get_ports smp_strobe]
