# SPARE CELLS
# The kinds of one group, and the tie cells that drive its inputs.
set spare_kinds {
  inv        INVx2_ASAP7_75t_L    2
  buf        BUFx2_ASAP7_75t_L    1
  buf_strong BUFx8_ASAP7_75t_L    1
  nand2      NAND2x1_ASAP7_75t_L  1
  nor2       NOR2x1_ASAP7_75t_L   1
  and2       AND2x2_ASAP7_75t_L   1
  or2        OR2x2_ASAP7_75t_L    1
  aoi21      AOI21x1_ASAP7_75t_L  1
  oai21      OAI21x1_ASAP7_75t_L  1
  aoi22      AOI22x1_ASAP7_75t_L  1
  xor2       XOR2x1_ASAP7_75t_L   1
  flop       SDFHx1_ASAP7_75t_L   2
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tied_high {nand2 and2 aoi21 oai21 aoi22}   ;# kinds whose inputs sit on the tie-high cell
