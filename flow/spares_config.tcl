# SPARE CELLS
# Groups of unused gates that a later metal-only change can wire up. The set, its spread and its
# ties are derived in the specification's Floorplan section. Each line of a group is the master,
# how many of it a group holds, a short name for the cell, and the level that its inputs are
# tied to, a flop's clock pin among them.
set spare_group {
  INVx1_ASAP7_75t_R    3 inv   lo
  NAND2x1_ASAP7_75t_R  2 nand2 hi
  NOR2x1_ASAP7_75t_R   2 nor2  lo
  AND2x2_ASAP7_75t_R   2 and2  hi
  OR2x2_ASAP7_75t_R    1 or2   lo
  BUFx2_ASAP7_75t_R    1 buf   lo
  XOR2x2_ASAP7_75t_R   1 xor2  lo
  XNOR2x2_ASAP7_75t_R  1 xnor2 lo
  AO21x1_ASAP7_75t_R   1 ao21  lo
  OA21x2_ASAP7_75t_R   1 oa21  lo
  AO22x1_ASAP7_75t_R   1 ao22  lo
  SDFHx1_ASAP7_75t_R   2 sdf   lo
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_loads 16             ;# inputs at most on one tie cell

# Every release cell lies within this Manhattan distance, centre to centre, of every cell of
# at least one group.
set spare_reach 30.0               ;# um
set spare_plan_margin 2.0          ;# um the plan keeps below the reach, for the legalizer

# The grid: two rows of groups at a quarter of the core height from its edges, and columns at
# an even pitch. A point in a keep-out moves to the nearest open place, and a group is added at
# each release cell that the macros still leave out of reach.
set spare_grid_rows 2
set spare_grid_columns 16          ;# pitch 19.85 um
set spare_name_prefix spare_
