IR drop over the eight bump alignments
======================================

Output of ``make ir-sum`` in the release run (see *Release 1.0*): ``make signoff`` on a clean
clone of commit ``e62983a``, the tag, with the tile's run of each alignment from ``make ir-copies``
and the top's sign-off run 10 of the same run. The release run of commit ``84e70e4``, on the same
layouts, printed the same lines. The command exits with a failure, since every alignment is over the limit; the row
``ir_sum`` in ``signoff/pending`` lists it.

::

    Static IR drop in percent of the supply, at the virus power unless marked (limit 3% per rail at 1.25 times)

    ========  ========  ========  =======  =======  ============  ============  ======
    Copy      Tile VDD  Tile VSS  Sum VDD  Sum VSS  VDD at 1.25x  VSS at 1.25x  Result
    ========  ========  ========  =======  =======  ============  ============  ======
    u_tile_0  3.34      3.31      4.04     4.12     5.06          5.15          fail
    u_tile_1  3.37      3.76      4.08     4.57     5.09          5.71          fail
    u_tile_2  2.85      3.25      3.56     4.06     4.45          5.07          fail
    u_tile_3  2.54      2.77      3.25     3.58     4.06          4.48          fail
    u_tile_4  2.94      2.91      3.65     3.72     4.57          4.65          fail
    u_tile_5  3.47      3.45      4.18     4.26     5.23          5.33          fail
    u_tile_6  4.18      3.11      4.89     3.91     6.11          4.89          fail
    u_tile_7  3.58      2.51      4.29     3.32     5.36          4.15          fail
    phv_top   0.71      0.81
    ========  ========  ========  =======  =======  ============  ============  ======

    FAIL ir_sum: worst alignment u_tile_6, 4.89% on VDD at virus power, 6.11% at 1.25 times (limit 3%), listed in signoff/pending

Before M9 ran over the whole top (top sign-off run 4, 1.05% and 1.02%), the worst sums were 5.24%
on VDD and 4.79% on VSS.

Main after release 1.2, top run 38
----------------------------------

Output of ``make ir-sum`` on R46 (commit ``d387d79``, main build folder): the top's sign-off run 38 with the
tile's run of each alignment from ``make ir-copies`` on the tile of run 30. The command exits with a failure, as
every alignment is over the limit; the row ``ir_sum`` in ``signoff/pending`` lists it.

::

    Static IR drop in percent of the supply, at the virus power unless marked (limit 3% per rail at 1.25 times)

    ========  ========  ========  =======  =======  ============  ============  ======
    Copy      Tile VDD  Tile VSS  Sum VDD  Sum VSS  VDD at 1.25x  VSS at 1.25x  Result
    ========  ========  ========  =======  =======  ============  ============  ======
    u_tile_0  2.63      2.98      3.22     3.59     4.02          4.48          fail
    u_tile_1  2.69      2.40      3.27     3.02     4.09          3.77          fail
    u_tile_2  2.29      2.08      2.87     2.69     3.59          3.36          fail
    u_tile_3  2.28      2.00      2.87     2.61     3.59          3.26          fail
    u_tile_4  2.60      2.30      3.19     2.91     3.98          3.64          fail
    u_tile_5  3.03      2.78      3.62     3.39     4.52          4.23          fail
    u_tile_6  2.73      2.43      3.31     3.04     4.14          3.80          fail
    u_tile_7  2.36      2.19      2.95     2.80     3.69          3.50          fail
    phv_top   0.59      0.61
    ========  ========  ========  =======  =======  ============  ============  ======

    FAIL ir_sum: worst alignment u_tile_5, 3.62% on VDD at virus power, 4.52% at 1.25 times (limit 3%), listed in signoff/pending
