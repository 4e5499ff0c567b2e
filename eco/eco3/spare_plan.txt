# Written by scripts/eco/spare_map.py from eco/eco3/edits.tcl and the cells of build/compact/src/build/flow/final.odb. Do not edit.

Spare cells of the patch

patch cell                       spare master     spare cell                                 distance (um)
eco3_cell__34915                 sg13g2_a21oi_2   spare_sequencer_2_sg13g2_a21oi_2_0                   6.2
eco3_fix__00678                  sg13g2_mux2_2    spare_sequencer_2_sg13g2_mux2_2_1                    3.8
eco3_fix__04499                  sg13g2_mux2_2    spare_sequencer_2_sg13g2_mux2_2_0                   36.0

Inputs taken from a nearer net of the same buffer tree
patch net                        net taken                        distance (um)  before (um)
_34431_                          net12761                                  18.7        155.1

spare cells used  3
nets added        3
cells added       0

Free spare cells left by master
  sg13g2_a21oi_2       31
  sg13g2_buf_4         32
  sg13g2_inv_4         64
  sg13g2_mux2_2        62
  sg13g2_nand2_2       64
  sg13g2_nor2_2        64
  sg13g2_o21ai_1       32
  sg13g2_sdfrbp_1      64
  sg13g2_xor2_1        32
