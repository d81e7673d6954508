IR drop over the eight bump alignments
======================================

Output of ``make ir-sum`` in the release run (see *Release 1.0*): ``make signoff`` on a clean
clone of commit ``49cef10``, with the tile's run of each alignment from ``make ir-copies`` and the
top's sign-off run 8 of the same run. The command exits with a failure, since every alignment is over the limit; the row
``ir_sum`` in ``signoff/pending`` lists it.

::

    Static IR drop in percent of the supply, at the virus power unless marked (limit 3% per rail at 1.25 times)

    ========  ========  ========  =======  =======  ============  ============  ======
    Copy      Tile VDD  Tile VSS  Sum VDD  Sum VSS  VDD at 1.25x  VSS at 1.25x  Result
    ========  ========  ========  =======  =======  ============  ============  ======
    u_tile_0  3.38      3.34      4.09     4.16     5.12          5.19          fail
    u_tile_1  3.38      3.77      4.09     4.59     5.12          5.73          fail
    u_tile_2  2.86      3.26      3.58     4.07     4.47          5.09          fail
    u_tile_3  2.57      2.78      3.28     3.59     4.10          4.49          fail
    u_tile_4  2.98      2.95      3.69     3.77     4.61          4.71          fail
    u_tile_5  3.51      3.50      4.22     4.31     5.28          5.39          fail
    u_tile_6  4.19      3.12      4.91     3.93     6.13          4.91          fail
    u_tile_7  3.59      2.52      4.30     3.33     5.38          4.17          fail
    phv_top   0.71      0.81
    ========  ========  ========  =======  =======  ============  ============  ======

    FAIL ir_sum: worst alignment u_tile_6, 4.91% on VDD at virus power, 6.13% at 1.25 times (limit 3%), listed in signoff/pending

Before M9 ran over the whole top (top sign-off run 4, 1.05% and 1.02%), the worst sums were 5.24%
on VDD and 4.79% on VSS.
