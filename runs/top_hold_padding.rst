Hold padding of the top after the register-port repair
=======================================================

The register-port repair changed eight cells of the top, but its new layout (R38) held 16,300
hold buffers against release 1.1's 11,519 (R36), and its IR drop rose from 0.62% to 0.70% on VDD
(top runs 21 and 25). Both layouts were built again on this machine from ``1b4414f`` and
``2f3dee7``: R38 came out byte for byte as in the build folder, R36 with the recorded count of
hold buffers (its first DEF was no longer at hand). Their hold buffers were classed by the registers or
pins at the end of each chain and by the stage that added them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold buffers
     - R36, global route
     - R36, ECO
     - R38, global route
     - R38, ECO
   * - added
     - 10,712
     - 807
     - 10,436
     - 5,864
   * - into the tiles' ``res_data`` pins
     - 1,227
     - 607
     - 33
     - 3,337
   * - into ``u_tile_0``'s ``pay_in`` pins
     - 72
     - 47
     - 37
     - 697
   * - scan links between the head's skids
     - 517
     - 91
     - 325
     - 752

Cause
-----

Hold repair pads by default not only the ends that miss its margin but also ends that meet it.
After global routing R38's head inputs needed more than R36's (worst -56.5 ps against -44.6 ps
at FF, 2,942 ends against 2,402), and the repair stopped at its cap of 40% with 10,321 buffers.
The ECO's first round then found 211 ends under its 9 ps margin (worst -2.7 ps) and added 5,860
buffers, most of them on ``res_data`` paths that had slack. Once routed, R38's ``res_data`` pins
held a median of 29.6 ps of hold at FF in the flow (R36: 17.4 ps), and the head's skid inputs
42.1 ps (R36: 38.7 ps), against a margin of 9 ps.

Trials
------

Each trial started from R38's placement and tree, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - Run
     - Change
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - R39
     - hold cap after global routing 60% (no other change)
     - 20,383
     - +7.2
     - +8.4
   * - R40
     - ECO without its slew repair (a test of the cause, not a candidate)
     - 12,760
     - +9.0
     - +4.8
   * - R41
     - ECO pads only the ends that miss its margin
     - 10,499
     - +9.1
     - +4.8
   * - R42
     - both stages pad only missed ends, at both levels
     - 6,575
     - +15.6
     - +5.6
   * - R43
     - both stages pad only missed ends, at the top alone
     - 8,897
     - +5.3
     - +7.6

R39 shows that the cap was not the cause: with room, global routing added 14,301 buffers and the
ECO still added 5,966. R40 shows that the ECO's slew repair was not the cause either (5,945 in
its first round). R42 changed the tile's layout too, so the top was built again from its
floorplan on new tile views; sign-off's slack and IR checks on it read 0.587% on VDD and 0.610%
on VSS (top sign-off run 26). It was not kept, because the tile's own sign-off, its eight IR alignments and its
figures would all have changed. R43 keeps the tile (its final DEF is the same byte for byte) and
is the new top.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top layout
     - R36 (release 1.1)
     - R38 (release 1.2)
     - R43
   * - hold buffers (global route, ECO)
     - 11,519 (10,712, 807)
     - 16,300 (10,436, 5,864)
     - 8,897 (8,261, 636)
   * - median hold at FF, flow: ``res_data`` pins, skid inputs
     - 17.4 ps, 38.7 ps
     - 29.6 ps, 42.1 ps
     - 12.7 ps, 41.1 ps
   * - hold buffers' power in the head's region (x < 40 um)
     - not read
     - 2.70 mW
     - 1.93 mW
   * - top's own power, virus run
     - 26.4 mW
     - 26.3 mW
     - 23.2 mW
   * - top IR drop, VDD and VSS
     - 0.62%, 0.69%
     - 0.70%, 0.70%
     - 0.68%, 0.67%
   * - sign-off setup at SS, hold at FF
     - +12.3 ps, +8.2 ps
     - +29.1 ps, +8.1 ps
     - +25.0 ps, +5.0 ps

The IR drops and the sign-off slacks are those of the whole top sign-off runs 21, 25 and 28,
in which each tile counts at the 31.34 mW of its own run. The runs with ``--only
slack,electrical,power,ir`` (26 on R42, 27 on R43) count the tiles only at what their Liberty
views state and read the top's drop about 0.03 points lower (R43: 0.650% and 0.654%), so R42's
0.587% and 0.610% are not comparable with the others. The region powers come from run 27's
instance powers and the DEFs, the medians from the flow's extracted timing of each final
database. Both IR peaks stay at the same clock leaf buffers in the head (``clkbuf_leaf_13_clk``
and ``clkbuf_leaf_20_clk``, each a BUFx12f driving nine skid gates), whose neighbourhoods draw
about 0.36 mW and 0.43 mW within 6 um, mostly in skid and head registers and the clock; the hold
buffers there fell from 0.039 to 0.022 mW and from 0.049 to 0.034 mW. The top's VSS drop is now
below release 1.1's, its VDD drop is still over release 1.1's 0.62%, and its share of 0.6% is
still missed on both rails.

Checks on R43
-------------

After top sign-off run 28 the project's scripts ran in the same build folder on R43 and the
tile of run 24 (``runs/excerpts/checks_run_28.txt``): flat timing passes in both modes at both
corners (func SS +18.6 / +18.8 ps, FF +183.0 / +5.1 ps; over the tile boundaries setup +89.8 ps
at SS and hold +8.3 ps at FF, against +54.7 ps and +19.9 ps on R38), skew is 46.0 ps across the
hierarchy with the port registers within 21.6 ps of the mean flat, SLVT is 0% at both levels,
scan shift passes all 175 chains (65,911 scan flops), and the hand-off views agree with sign-off
(the top's worst setup 20.8 ps against 25.0 ps, hold 6.4 ps against 5.0 ps). ``ir_sum`` fails as
listed: 3.71% on VDD at ``u_tile_5``'s alignment and 3.65% on VSS at ``u_tile_0``'s, against
3.73% and 3.67% on R38.

Not done
--------

The head's skid inputs still hold a median of 41 ps of hold at FF. Each input feeds several skid
registers behind different gates, and the chain ahead of the split serves the latest of them;
this was read from the chains, not measured further. More M7 over the head, which has only the
first set of M7 pairs, was not tried for lack of time. The issue's other route, carrying the
register-port repair into release 1.1's routed top as an ECO, was not taken.
