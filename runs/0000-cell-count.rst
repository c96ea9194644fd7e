Cell count at the first synthesis
=================================

The plan sets MULT_COUNT within 8 to 12 to come nearest the estimate of about 31,000 cells.
The engine implements the schedule for eight multipliers only, so 8 is the only value that
was synthesized. The first synthesis of the whole RTL (commit 309a25e, slow-corner Liberty,
register names kept) gave:

=========== =================== ========================= ============ ====================
MULT_COUNT  Cells               Without buffers and ties  Flip-flops   Cell area (um2)
=========== =================== ========================= ============ ====================
8           24,261              23,209                    5,732        457,842
=========== =================== ========================= ============ ====================

The count lies 22% below the estimate. The engine alone is 17,004 cells, of which 3,678 are
flip-flops, and its pipeline is deeper than 85 MHz needs (its worst stage is 3.7 ns). The
remaining units are smaller than the estimate assumed. Values 9 to 12 would add multipliers
that the implemented schedule cannot use, which would be logic added to reach a size, so they
were not tried. The design goes ahead at MULT_COUNT 8 with the count above, and the outline
is derived from it.
