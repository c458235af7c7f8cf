Run r18-density: the kit's density rules on the release 1.2 GDS
===============================================================

A probe, not part of sign-off. The block carries no metal fill, since fill is
left to the chip, so the sign-off configuration does not ask for the kit's
density rules. To give the chip's fill step the block's own figures, the kit's
KLayout deck was run with its density rules alone on the final GDS of run r18
(release 1.2, commit df5675b):

::

  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
    --path=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.gds \
    --topcell=howrah_pci --density_only --density_thr=3 --run_dir=DIR

It took 223 seconds and ended with the deck's status 1 (violations). Its
density table, over the whole die (1947.36 x 986.58 um):

==========  =========  ============  ============
Layer       Density    Minimum       Maximum
==========  =========  ============  ============
Activ       37.34%     35.00%        55.00%
GatPoly     22.90%     15.00%
Metal1      37.62%     35.00%        60.00%
Metal2      14.31%     35.00%        60.00%
Metal3      18.08%     35.00%        60.00%
Metal4      14.23%     35.00%        60.00%
Metal5      10.17%     35.00%        60.00%
TopMetal1    7.68%     25.00%        70.00%
TopMetal2    0.00%     25.00%        70.00%
LBE          0.00%                   20.00%
==========  =========  ============  ============

Rules broken, as the deck lists them: M2.j, M3.j, M4.j, M5.j, TM1.c and TM2.c
(the global minimum density of each layer), and M2Fil.h, M3Fil.h, M4Fil.h and
M5Fil.h (the windowed density rules of the metal fill). Activ, GatPoly and
Metal1 meet their bounds with the decap and filler cells in the rows, and no
rule's maximum is broken.

What follows: to meet the global minima, fill over the block must add 20.7
points of the die's area on Metal2, 16.9 on Metal3, 20.8 on Metal4, 24.8 on
Metal5 and 17.3 on TopMetal1; TopMetal2 (0%) carries no block shape and is the
chip's. The chip's fill step has to draw that fill over the block's area in
the merged GDS, spaced from the block's own wires, and run the density rules
on the result. The integration notes (Layers) quote these figures.
