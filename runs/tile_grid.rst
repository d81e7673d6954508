Tile grid shaped by the bump rows
=================================

The first three grids (see the record of the IR straps) were one approach: uniform M5 and M6
pairs, varied in width and pitch. The best, 0.504 um M5 and 0.544 um M6 pairs at 5.4 um, measured
6.06% on ``u_tile_6``, against the tile's 1.8% share.

Cause
-----

The tile is fed only where the top's bump squares lie over it. Every copy sees the three bump
rows at the same heights (4.84, 54.84 and 104.84 um in the tile), and only the columns move from
copy to copy. A 20 um square crosses three or four pairs of 5.4 um straps, so the current entered
through a few thin straps and spread over the whole tile on M5 and M6 of about 4 ohm a square
between them. The M5 and M6 tracks that wider uniform straps would take are the crossbar's.

Fix
---

The M6 under each bump row is now a trunk: a 19 um band filled with 0.544 um pairs (the widest
M6 the rules allow) at a 1.6 um pitch, 12 pairs in each full band and 8 in the band cut by the
tile's south edge. Between the bands the 5.4 um pairs stay, on the grid that the top's M6
shares. The M5 risers are unchanged. The grid is built before the pins, and every pin keeps off
the straps that it finds by query; 188 payload pins fit on M6 between the two lower bands and
the other 452 go to M4. Hold repair uses the kit's delay cells in the same layout (see the
record of the tile's virus power).

Layout T2 with this grid placed at 54% and routed in 6 minutes with no router marker::

    M6   130982   51896   39.62%     (197078 resource before; demand moved to M4 and M2)
    [INFO GRT-9011] Tightest area (70.7, 53.6) (73.0, 55.9) um: 124% ...; 19.3% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 33.85   worst slack min 3.53      (flow, after the ECO)

Each copy's alignment was run with ``--only power,ir`` and ``-D copy=u_tile_K`` in a folder of its
own, on the same layout, at 36.74 mW of virus power:

==========  ==========  ==========  =======================================================
Copy        VDD         VSS         Worst point
==========  ==========  ==========  =======================================================
u_tile_0    3.38%       3.34%       VDD: clock buffer (5.5, 92.1); VSS: (5.0, 58.3)
u_tile_1    3.38%       3.77%       VSS: gated clock buffer (79.2, 50.8)
u_tile_2    2.86%       3.26%       VSS: the same buffer
u_tile_3    2.57%       2.78%       VSS: the same buffer
u_tile_4    2.98%       2.95%       VDD: clock buffer (4.4, 69.4)
u_tile_5    3.51%       3.50%       VDD: the same buffer
u_tile_6    **4.19%**   3.12%       VDD: port buffer ``output2975`` (82.2, 50.5)
u_tile_7    3.59%       2.52%       VDD: the same port buffer
==========  ==========  ==========  =======================================================

The release run of commit ``49cef10`` ran all eight again with ``make ir-copies`` on its tile,
which differs from T2 in one net, and read the same figures to the hundredth of a percent. The
release run of commit ``84e70e4`` (see *Release 1.0*), on a tile with one more net rerouted and
with the bench's new workload maps (36.50 mW), read 0.01 to 0.05 points less on every copy
(4.18% on VDD for ``u_tile_6``, 3.76% on VSS for ``u_tile_1``). The release run at the tag,
commit ``e62983a``, on the same layouts, read the same figures.

``u_tile_6`` is the worst alignment and stays the copy in the tile's configuration. On it the
drop fell from 6.06% to 4.19% on VDD and from 5.49% to 3.12% on VSS. The worst cell is at the
east edge in the middle bump row. That row's VDD square over ``u_tile_6`` lies at the tile's west
edge, 80 um away, and the nearest other VDD feed is the south band's square, 25 um west and
36 um south, so the current climbs to it over the 0.504 um M5 risers (0.92 ohm/um each).

Wider risers
------------

A third layout widened the M5 risers to 0.696 um at the same pitch (27.6% of M5 for supply instead
of 20.5%) and kept the bands. Global routing closed with 22.9% of the die over 100% (133% at
the tightest spot), but detailed routing did not converge and was stopped::

    [INFO DRT-0199]   Number of violations = 248.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 263.

A placement at a density of 0.60 instead of 0.68 spread the cells but added 17,000 um of
global-route wire and 1,300 hold cells after the tree, and left 18.5 ps of setup slack instead of 33.9 ps at routing; its drop was not
measured, and it was not kept.

What was not run
----------------

The drop of the wider risers and of the lower density was not measured. The 1.8% share is not
met. The row stays in ``signoff/pending`` with the figure above and its cause, the tile keeps its
outline (57.5% utilization after the smaller hold repair) and M1 to M6.

Feed model
----------

The tile is fed at the bump positions above it, as the requirements state, so its run carries
each bump's current sideways over the tile's own M5 and M6 to cells up to 80 um away. In the
chip that current also has the top's M7, which crosses every M6 strap of the tile every 2.16 um
and is joined to it there, and the top's own run already counts the path from the bumps down to
those crossings. The IR sum therefore counts the sideways spread twice, once in each level. A
first-order hand estimate (not a run) of the tile fed at those crossings, with the kit's sheet
resistances and 1 to 3 times the tile's mean current density, gives 0.13% to 1.0%, against the
4.18% measured with the bump feed. We did not change the feed, since it is the requirement's,
and no run of the tile fed at the M7 crossings was made.
