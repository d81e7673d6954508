Tile virus power
================

The tile's first sign-off reported 17.0 mW on the virus run and the second 38.8 mW, on the same
bench and workload. Hold repair at the fast corner came in between the two, so we measured
before we changed anything. Each figure below is the sign-off command's own power check
(``--only power``, SS, the virus run's activity), each in a folder of its own.

=====================================================  =========  ==========================
Layout and activity window                             Power      Run
=====================================================  =========  ==========================
first routed tile (R1), as first signed off            17.0 mW    sign-off run 1
first routed tile (R1), virus window                   38.1 mW    ``--only power`` today
final tile of sign-off run 3, virus window             39.4 mW    sign-off run 3
final tile of sign-off run 3, whole bench run          18.2 mW    ``--only power``, no window
=====================================================  =========  ==========================

The layout accounts for 1.3 mW of the 22 mW. The rest is the window: run 1's report has no
"activity is counted from" note, and the same tile averaged over the whole bench run (reset, map
writes and idle cycles included) gives 18.2 mW. So 17.0 mW was an average over the whole run,
and every later figure is the virus window alone, as the configuration asks.

Breakdown
---------

The virus power of the tile of sign-off run 3, by group, from the power check's per-instance
table. The synthesized netlist has 24,704 cells (7,603 registers, 267 clock gates and 16,834
others); layout added the rest.

======================  ======  =========  =====  ==========================================
Group                   Cells   Power      Share  Added by
======================  ======  =========  =====  ==========================================
registers               7,603   17.42 mW   44%    synthesis
logic                   16,812  5.15 mW    13%    synthesis
clock tree buffers      418     4.74 mW    12%    clock tree
clock gates             267     0.52 mW    1%     synthesis
port buffers            3,456   4.19 mW    11%    placement (one BUFx2 on each port bit)
repair buffers          2,009   4.06 mW    10%    timing-driven placement and repair
hold buffers            7,294   3.28 mW    8%     hold repair: 6,412 after the tree, the rest
                                                  after global routing and in the ECO
taps                    1,480   0          0%     floorplan
======================  ======  =========  =====  ==========================================

The registers draw most of it, nearly all of it in their clock pins, since on the virus run every
clock gate is open. The port buffers and the repair buffers drive the tile's long wires and the
ports' loads. The hold buffers were the one group that the function does not need in that form.

Hold repair
-----------

After the tree, 2,236 endpoints missed hold, nearly all of them registers behind a port: the
input stage (``in``), the first payload stage and the result registers of the merge. Their
budget allows 0 ps outside the tile, counted from the registers' mean clock arrival, and the
port registers behind clock gates arrive up to 40 ps after it at the fast corner (derates and
the gate's own delay included). The flow's dont-use list barred every ``*xp*`` cell, and with
it the kit's delay cells (``HB1xp67`` to ``HB4xp67``), so repair padded each path with two to
five ``BUFx2``::

    [INFO RSZ-0032] Inserted 6397 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6397 buffers

Hold repair now may use the delay cells, and every other step still keeps off them. The margin
stays 6 ps: the budget's 0 ps is the specification's, and flat timing reads hold inside a tile a
few ps worse than the tile alone. We also tried to give the port registers an early clock
(``-latency_as_skew`` with a negative latency on their clock pins); it moved the misses onto the
paths that leave those registers and was dropped.

=========================  =====================  ======================
Figure                     Before (run 3 tile)    After (layout T2)
=========================  =====================  ======================
hold buffers               7,294 (BUFx2, BUFx4)   3,292 (mostly HBxp67)
hold buffers' power        3.28 mW                0.72 mW
virus power                39.36 mW               36.74 mW
cell area (sign-off)       5,633 um2 (run 3)      5,285 um2 (run 5)
=========================  =====================  ======================

Layout T2 also carries the new grid (see the record of the tile grid); the power figure comes
from its ``--only power,ir`` runs. The smaller cell area leaves the tile at 57.0% against the
60% target, within our floorplan check's three points; the outline stays as it was.
