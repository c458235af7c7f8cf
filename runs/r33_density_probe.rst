Run r33-density: the kit's density rules on the release 1.4 GDS
===============================================================

A probe, not part of sign-off, repeating the probes on releases 1.2 and 1.3
(runs/r18_density_probe.rst, runs/r27_density_probe.rst) on the final GDS of
run r33, the release 1.4 build (flow commit 4ebee55, release commit a992f50).
The block carries no metal fill, since fill is left to the chip, so the
sign-off configuration does not ask for the kit's density rules. The kit's
KLayout deck ran with its density rules alone:

::

  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
    --path=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.gds \
    --topcell=howrah_pci --density_only --density_thr=3 --run_dir=DIR

It took 150 seconds and ended with the deck's status 1 (violations). Its
density table, over the whole die (1,921,226 um2, 1947.36 x 986.58 um):

==========  ============  ============  ============  =========  =========
Layer       Release 1.2   Release 1.3   Release 1.4   Minimum    Maximum
==========  ============  ============  ============  =========  =========
Activ       37.34%        37.10%        37.17%        35.00%     55.00%
GatPoly     22.90%        23.20%        23.24%        15.00%
Metal1      37.62%        37.62%        37.84%        35.00%     60.00%
Metal2      14.31%        14.21%        14.14%        35.00%     60.00%
Metal3      18.08%        18.04%        18.47%        35.00%     60.00%
Metal4      14.23%        14.28%        14.34%        35.00%     60.00%
Metal5      10.17%        10.03%        10.13%        35.00%     60.00%
TopMetal1    7.68%         7.68%         7.68%        25.00%     70.00%
TopMetal2    0.00%         0.00%         0.00%        25.00%     70.00%
LBE          0.00%         0.00%         0.00%                   20.00%
==========  ============  ============  ============  =========  =========

The deck's report holds 38 markers: one each for M2.j, M3.j, M4.j, M5.j,
TM1.c and TM2.c (the global minimum density of each layer) and eight each for
M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h (the windowed density rules of the metal
fill), the same rules as on releases 1.2 and 1.3. Activ, GatPoly and Metal1
meet their bounds with the spares, decap and filler cells in the rows, and no
maximum is broken.

The spares and the reworked clock leaves moved no layer by more than 0.5
points. To meet the global minima, fill over the block must add 20.9 points of
the die's area on Metal2, 16.5 on Metal3, 20.7 on Metal4, 24.9 on Metal5 and
17.3 on TopMetal1; TopMetal2 carries no block shape and is the chip's. The
integration notes (Layers) quote these figures.
