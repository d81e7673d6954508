Top on the new tile
===================

The tile's new grid moved 132 payload pins from M6 to M4 and changed the tile's views, so the top
was built again on them, with twice the M7 over the tile row (see the specification, section
"Power grid and IR drop"). Five top layouts were needed before one routed clean with hold met
at sign-off.

Hold cells at the top
---------------------

The first top (R9) used the kit's delay cells for hold, as the tile now does. At the top they
saved no cells (12,059 hold cells against about 12,700 buffers before), and the head, where the
parser's and traffic manager's 1,284 input bits meet the skids, no longer routed::

    Violations left: 4 Short on M5, 2 Lef58EolKeepOut on M6, 1 Lef58SpacingEndOfLine on M6, ...
      4 at ( 13.36 82.30 ) - ( 13.38 82.34 ): more nets than tracks
    [INFO RCX-0912] Round 12 undone: it brought violations, or lost a check that was met:
                    setup slack 10.275, total 0.000, hold slack -12.488

The ECO's hold rounds were undone and hold at FF ended at -12.5 ps, from ``tm_phv`` to the head's
skid registers. The top pads hold with buffers again (R10: setup +44.7 ps, hold +2.1 ps, no
marker), and the delay cells stay a tile-only choice.

Hold cap after global routing
-----------------------------

The tile's ECO then routed one net again (see below), which moved the tile's Liberty by a few
hundredths of a ps. The top built on those views (R11) ended with hold at -56.2 ps. Its hold
repair after global routing had stopped at the default cap of 20% buffers with 3,500 ends still
short::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6007 buffers
    worst slack min -57.58        (after global routing)

R10 had stopped at the same cap, but with 456 ends short, which its ECO could still mend. The
top's hold misses come from its input ports and from the register port's forwarding stages
along the tile row, whose clocks arrive up to 100 ps apart::

    u_regport.forward[4].wdata[17] -> u_regport.forward[5].wdata[4]/SI
    clock 318.18 ps at the launch, 417.73 ps at the capture, slack -78.72 ps (FF, after the tree)

With a cap of 40% after global routing at the top (R12), the ECO ends at setup +39.4 ps and hold
+2.6 ps with no router marker. The tile keeps the default cap. The forwarding stages' clock
spread is the cause that this leaves in place; a tree that balances the top's registers along
the row would remove most of the top's 20,000 hold cells, and was not tried.

The tile's V0 rule
------------------

The tile's fourth sign-off failed DRC on one marker of a rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (65.35, 38.74) in phv_tile

The router's M1 jog on net ``_15548_`` ran beside a cell's V0. The router does not check the rule,
and the flow lets it route on M1. The tile's ECO now routes that net again from M2 up (a second,
targeted step in the ECO script); the fifth sign-off passed DRC. The deck runs on 36 of the
tile's 108 windows, so other jogs of this kind in the windows it skips are not ruled out. The
first sign-off had met the same rule once, in another cell.

========================  ==========  ==========  ==========  ==========
Figure                    R9          R10         R11         R12
========================  ==========  ==========  ==========  ==========
hold cells                12,059      12,792      11,678 (1)  20,213
router markers            9           0           1           0
setup (flow, SS and FF)   +10.2 ps    +44.7 ps    +42.7 ps    +39.4 ps
hold (flow, SS and FF)    -12.5 ps    +2.1 ps     -56.2 ps    +2.6 ps
========================  ==========  ==========  ==========  ==========

(1) inserted up to global routing; that ECO was stopped before it ended.

Hold margin at the top's ECO
----------------------------

The top's third sign-off, on R12, failed hold at FF on two of 23,050 endpoints and was stopped
there::

    fail hold/func/FF: -0.001724 ns (at least 0), tm_phv[438] to
         u_head.skid_entry[3].slice[13].data[22]$_DFF_P_/D; 2 of 23050 endpoints miss

The flow's extraction had read +2.6 ps on the same layout, so sign-off reads these head input paths
about 4.4 ps worse. The top's ECO now aims at 6 ps of hold (the tile keeps 2 ps) and ends at setup
+39.4 ps and hold +7.1 ps with no router marker (R13).

The top's fourth sign-off on R13 is open on ``ir`` and ``levels`` alone, with 27 checks passed, the
timing audit among them (setup +49.5 ps, hold +0.7 ps, 320.4 mW with each tile at its own run's
36.7 mW)::

    fail drop/VDD: 1.0508 % (at most 0.6), 6.62 mV at u_tile_3 (350.889, 80.69)
    fail drop/VSS: 1.0167 % (at most 0.6), 6.41 mV at u_tile_3 (350.976, 80.046)
    SIGNOFF OPEN phv_top (not signed off): 27 passed; open: ir, levels

Before the tiles were counted, the head's clock buffers were the worst place (0.76% and 0.94%
with the old grid); with the doubled M7 over the tile row the tiles' 0.47 A now sets the drop.
Flat timing on the same builds misses hold at the head's inputs by 4.3 ps at FF (see
``signoff/pending``). No further top layout was made after this run.

