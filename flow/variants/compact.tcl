# COMPACT DERIVATIVE
# The released revision (ECO 2's RTL) on a smaller 3:2 outline, at about 60 % starting
# utilization. The derivation of each figure is in the plan, Compact derivative.

# FLOORPLAN
set target_utilization 0.60
# The outline sized once from the derivative's netlist at the target utilization, then fixed:
# 2,981,853.9 um2 against the specification's 3,050,000.
set fixed_die {2114.88 1409.94}

# Synthesis gives each tied pin a tie cell of its own; after global placement the loads share
# one tie cell in groups of at most the kit's fanout limit.
set tie_share_fanout 8

# SPARE CELLS
# Sets of spare gates and flops for metal-only changes after tapeout, spread over the cells of
# each unit after global placement: name, instance pattern, number of sets and clock. A set is
# 14 cells and 296 um2. The two flops are scan flops on the unit's clock and join the chains,
# with D tied low and reset tied off, so that they shift.
set spare_kinds {
    sg13g2_sdfrbp_1 2
    sg13g2_nand2_2 2
    sg13g2_nor2_2 2
    sg13g2_inv_4 2
    sg13g2_buf_4 1
    sg13g2_mux2_2 2
    sg13g2_a21oi_2 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
}
set spare_high_pins {RESET_B}
set spare_groups {
    lanes      u_corr_array.*  12  clk_core
    threshold  u_threshold.*    6  clk_core
    readout    u_readout.*      6  clk_core
    sequencer  u_sequencer.*    4  clk_core
    registers  u_regs.*         4  clk_reg
}

# PLACEMENT
set place_density 0.65
# The stitch joins each soft-bit exit register to a segment head up to 1.8 mm away. Through the
# congested rows under the north strip such a hop routed to 0.32 pF on a 0.30 pF output, which
# no repair after routing fixed, so hops beyond 400 um get a buffer at their driver.
set scan_hop_distance 400.0
set scan_hop_buffer sg13g2_buf_2
# No ECO padding: the spare cells by the readout end take that role after tapeout.
set eco_room_sites 0
