IR drop over the eight bump alignments
======================================

Output of ``make ir-sum`` with the tile's run of each alignment: the fifth tile sign-off for
``u_tile_6`` and the ``--only power,ir`` runs of layout T2 (the same tile but for one net, see the
record of the tile grid) for the other seven, and the top's fourth sign-off. The command exits
with a failure, since every alignment is over the limit; the row ``ir_sum`` in ``signoff/pending``
lists it.

::

    Static IR drop in percent of the supply, at the virus power unless marked (limit 3% per rail at 1.25 times)
    
    ========  ========  ========  =======  =======  ============  ============  ======
    Copy      Tile VDD  Tile VSS  Sum VDD  Sum VSS  VDD at 1.25x  VSS at 1.25x  Result
    ========  ========  ========  =======  =======  ============  ============  ======
    u_tile_0  3.38      3.34      4.43     4.36     5.54          5.45          fail
    u_tile_1  3.38      3.77      4.43     4.79     5.54          5.99          fail
    u_tile_2  2.86      3.26      3.91     4.28     4.89          5.35          fail
    u_tile_3  2.57      2.78      3.62     3.80     4.52          4.75          fail
    u_tile_4  2.98      2.95      4.03     3.97     5.03          4.96          fail
    u_tile_5  3.51      3.50      4.56     4.52     5.70          5.65          fail
    u_tile_6  4.19      3.12      5.24     4.14     6.55          5.17          fail
    u_tile_7  3.59      2.52      4.64     3.54     5.80          4.42          fail
    phv_top   1.05      1.02
    ========  ========  ========  =======  =======  ============  ============  ======
    
    FAIL ir_sum: worst alignment u_tile_6, 5.24% on VDD at virus power, 6.55% at 1.25 times (limit 3%), listed in signoff/pending
