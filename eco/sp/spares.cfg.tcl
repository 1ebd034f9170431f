# Spare cells of release 1.5

# one cluster's mix, beside its own two tie cells
set spare_mix {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  AOI21xp5_ASAP7_75t_R 1
  OAI21xp5_ASAP7_75t_R 1
  AOI22xp5_ASAP7_75t_R 1
  OAI22xp5_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R 1
  XNOR2xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Grid pitch in x and y (um) and the groups that get a cluster of their own
# at their centroid, where late changes are likeliest. The top's grid skips
# the row of partitions with its channels.
set spare_levels {
  pe_tile {
    pitch {21.1 17.1}
    groups {u_sequencer. u_operands.}
  }
  reduction {
    pitch {15.66 13.7}
    groups {u_control.u_divider.}
  }
  cluster {
    pitch {60.0 45.0}
    groups {u_dma_engine. u_link_w.}
  }
}
