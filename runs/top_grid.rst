M9 over the whole top
=====================

The top's fourth sign-off read 1.05% on VDD and 1.02% on VSS against its 0.6% share, with each tile
counted at the 36.7 mW of its own run. The tiles' 0.47 A comes down from the bumps to the tiles' M6
pins over M9, M8 and M7. M8 was already at its densest pairs (1.6 um straps 1 um apart, the wide
spacing rule, on a 5.2 um pitch, and the layer's widest wire is 2 um), and M7 over the tile row
already had a pair every 2.16 um. M9, though, was kept only inside the 20 um bump squares, so the
current spread from each square on M8 alone.

M9 now runs over the whole die from south to north, and each strap is cut across its width 1 um
short of every square of the other net, which the bump pads cover. The M8 to M9 vias stay wherever
their strap remains. The feed points are unchanged in kind: points 2 um apart along the M9 straps
inside each square of their own net.

The top was built again on the same tile with the new grid and run with ``--only power,ir``
(12.8 minutes)::

    bumps: 216 cuts at the other net's squares, 326 M9 pieces made from cut straps
    bumps: 935 M8-M9 vias dropped with their strap
    fail drop/VDD: 0.71349 % (at most 0.6), 4.5 mV at u_tile_3 (350.889, 80.69)
    fail drop/VSS: 0.8119 % (at most 0.6), 5.11 mV at u_tile_3 (350.976, 80.046)
    figures: power_mw=320.33

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top grid
     - VDD
     - VSS
     - Run
   * - M9 inside the bump squares only
     - 1.05%
     - 1.02%
     - top sign-off run 4
   * - M9 over the whole die
     - 0.71%
     - 0.81%
     - ``--only power,ir`` on the rebuilt top

The worst point is still in ``u_tile_3``, now 24 um west of the VDD bump at (375, 75) and between
it and the VSS bump at (325, 75). The share is still missed by about a quarter on VSS, and the row
stays in ``signoff/pending``. The layers left are M7 over the tiles, which the top's own signals
also use, and wider M9 (2 um, the layer's widest, for about 8% more metal). Neither was run. The
routed top had no router marker and met timing at both corners after the ECO stage; DRC of the
new grid is judged in the release sign-off.

M8 and M9 at 2 um on release 1.1
--------------------------------

On the release-1.1 layouts the top read 0.61% on VDD and 0.82% on VSS (top sign-off run 12, each
tile counted at the 31.46 mW of its own run), still over the 0.6% share. Of what this record left
untried, M8 and M9 now run 2 um wide, the widest the deck allows for them, on a 6 um pitch (from
1.6 um on 5.2 um), set in the top's grid settings; the feed points that sign-off reads were
generated again from the routed top, since the M9 straps moved. Over the bump squares of the other
net the straps are cut as before (192 cuts, 288 M9 pieces and 736 M8-M9 vias dropped on layout R32).

More M7 over the tiles was not run. Over the tile row M7 already carries two sets of 0.544 um pairs,
one pair every 2.16 um, which is 56% of the layer there; the top's signals that cross the tiles
route on M7 too, and wider straps would leave them under half of it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Top grid, release 1.1
     - VDD
     - VSS
     - Run
   * - M8 and M9 1.6 um on a 5.2 um pitch (layout R31)
     - 0.61%
     - 0.82%
     - top sign-off run 12
   * - M8 and M9 2 um on a 6 um pitch (layout R34, on R33's tile)
     - 0.61%
     - 0.65%
     - top sign-off run 18
   * - M8 and M9 2 um on a 6 um pitch (layout R36, on R35's tile: the release run)
     - 0.62%
     - 0.69%
     - top sign-off run 20

On R34 both peaks lay at mid-height in ``u_tile_3``, 24 um west of the VDD bump at (375, 75), at
3.85 mV on VDD and 4.12 mV on VSS: the wider straps took VSS down by a fifth there and left VDD
where it was, which points below M8 for the rest of the tile row's drop (M7 and the tiles' own M6
trunks between the bumps; not analysed further). On R36, the release run's top, whose ECO stage
keeps 9 ps of hold in hand (see *Hold buffers of the top*), both peaks moved into the head: VDD
0.616% (3.88 mV) at the clock leaf buffer ``clkbuf_leaf_41_clk`` at (8.2, 73.2) and VSS 0.695%
(4.38 mV) at ``clkbuf_leaf_28_clk`` at (22.3, 133.4), both in the head's region west of the tile
row (40 um wide), which holds the skids and most hold buffers of the head's inputs, as at run 12's
VSS peak. The current drawn around them was not analysed further. The share stays missed, by 0.016
points on VDD and 0.095 on VSS in the release run, and the row stays in ``signoff/pending``.

Denser M5 in the head and more M7 over the tiles
------------------------------------------------

After the hold-padding repair (R43, see *Hold padding of the top after the register-port repair*) the top's peaks still lay in the
head at clock leaf buffers: 0.68% on VDD at ``clkbuf_leaf_13_clk`` (14.9, 76.4) and 0.67% on VSS
at ``clkbuf_leaf_20_clk`` (27.2, 126.9) in top sign-off run 28. All runs below were made on a
machine that had lost the build folder: R37's tile and R43's top were built again from ``1a985ec``
(the top with its 8,897 hold buffers), and the tile's whole sign-off (run 30) and its eight
alignments gave every figure of tile run 24 again (31.342 mW, setup +40.6 ps, hold +0.9 ps, IR
3.03% on VDD at ``u_tile_5`` and 2.98% on VSS at ``u_tile_0``).

Cause in the head
~~~~~~~~~~~~~~~~~

The ``--only power,ir`` run on R43 (run 31, tiles at their Liberty power, VDD 0.650% and VSS
0.654%) gives each cell pin's voltage. Mapped over the head in 4 um squares, the drop is a smooth
2.0 to 2.5 mV over x 0 to 40 um and y 64 to 92 um (the VSS bump at (25, 75) sits there, and the VDD
bumps are 50 um north and south), with spots of 3 to 4 mV on it. Along the peak's row
(y 76.41 um) the drop falls to 2.12, 2.42 and 2.22 mV at the VDD M5 straps at x 6.78, 12.18 and
17.58 um, and rises between them to 3.24 mV at a clock root buffer (x 10.1) and 4.10 mV at
``clkbuf_leaf_13_clk`` (x 14.9), midway between two straps. About 1.8 mV of the peak is thus
drop along the 18 nm M1 and M2 rails between M5 risers 5.4 um apart, and the rest comes down the
grid above.

Trials
~~~~~~

Each trial is a layout from the top's floorplan on the same tile and synthesis, at 8 threads, and
an ``--only`` run of the sign-off. Runs 31 to 33 count the tiles at their Liberty power only; runs
36 and 37 use ``runs/top_tiles_power.toml``, which counts each tile at tile run 30's 31.342 mW and
gave run 35's drops to the last digit on R44.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 14 14 12

   * - Layout
     - Grid
     - Hold buffers
     - VDD
     - VSS
     - Setup, hold (ps)
   * - R43
     - M5 pairs 0.504 um at 5.4 um, two sets of M7 pairs over the tiles
     - 8,897
     - 0.650% (run 31)
     - 0.654% (run 31)
     - +25.0, +5.0 (run 28)
   * - R44
     - M5 pairs 0.504 um at 2.7 um
     - 8,975
     - 0.432% at ``clkbuf_8_7_0_clk`` (755.1, 55.4), tail (run 32); 0.607% at ``u_tile_3`` (run 35)
     - 0.537% at ``clkbuf_leaf_20_clk`` (run 32); 0.650% at ``u_tile_3`` (run 35)
     - +14.4, +3.8 (run 32)
   * - R45
     - M5 pairs 0.216 um at 2.7 um (trial; 0.252 um is not in M5's width table, and the grid
       generator refused it)
     - 7,971
     - 0.517% (run 33)
     - 0.640% at ``clkbuf_leaf_20_clk`` (26.6, 131.2) (run 33)
     - +22.4, +1.1 (run 33)
   * - R46
     - M5 as R44; three sets of M7 pairs over the tile row, a pair every 1.44 um
     - 10,110
     - 0.587% at ``u_tile_3`` (run 37)
     - 0.611% at ``u_tile_3`` (run 37)
     - +24.2, +5.4 (run 37)

M5 pairs at 2.7 um (R44) took the head's peaks away: with the tiles at their Liberty power the
worst VDD point moved to the tail at 0.43% and VSS fell to 0.54%. The narrow straps of R45 drew
less power but dropped more on VSS, so R44's width was kept. With the tiles at their own power,
though, the whole sign-off of R44 (run 34, without the pending row, stopped after ``ir``, and
run 35) found both peaks over ``u_tile_3`` at mid-height, at (350.9, 80.7) on VDD and (351.0, 80.0)
on VSS, 24 um west of the VDD bump at (375, 75) and 26 um east of the VSS bump at (325, 75): the
place where R34's peaks lay before the head's took over. There the tiles' current comes down from
the M8 and M9 mesh over M7 to the tiles' M6 pins. Only about 1,140 um of the top's signal wire
runs on M7 over the tiles (ten segments on R44), so a third set of M7 pairs fits there (R46), which
puts 84% of M7 over the tile row on the supply; M7's widest strap is 0.544 um, so no more fits.
R46 passes on VDD and misses the 0.6% share on VSS by 0.011 points; M8 and M9 are at their widest
and densest already.

R44 and R46 route with one overflow at global routing and no router marker. The top's own power
on the virus run differs between these layouts by more than the grid explains (21.1 mW on R45,
23.2 mW on R43, 25.4 mW on R44, 27.0 mW on R46): R44 holds 2,735 repair buffers against R43's
1,995, and its other logic draws 3.0 mW against 2.0 mW; this was not analysed further.

Result
~~~~~~

R46, built again in the main build folder from ``d387d79`` byte for byte as in its trial, is the
top. Its whole sign-off (top run 38, with ``--record``, ``runs/excerpts/phv_top_signoff_38.txt``)
is SIGNOFF OPEN on ``ir`` and ``levels``, 27 passed: setup +24.2 ps at SS, hold +5.4 ps at FF,
clock slew 37.1 ps, port registers within 20.8 ps, 277.71 mW in all, and the drop 0.587% on VDD
(passed) and 0.611% on VSS at ``u_tile_3`` (351.0, 80.0). After it, in the same build folder
(``runs/excerpts/checks_run_38.txt``): ``make ir-sum`` 3.62% on VDD (``u_tile_5``) and 3.59% on
VSS (``u_tile_0``), 4.52% and 4.48% at 1.25 times; flat timing passes in both modes at both
corners (func SS +24.2 / +17.5 ps, FF +174.4 / +5.1 ps; over the tile boundaries setup +31.4 ps
at SS and hold +7.6 ps at FF); skew 40.5 ps across the hierarchy, port registers within 21.1 ps
of the mean flat; SLVT 0% at both levels; scan shift through all 175 chains (65,911 scan flops);
the four-state reset check at both levels; the hand-off views agree with sign-off (the top's worst
setup 21.3 ps against 24.2 ps, hold 9.0 ps against 5.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - R43 (run 28)
     - R44 (run 35)
     - R46 (run 38)
   * - top drop, VDD
     - 0.678% in the head
     - 0.607% over ``u_tile_3``
     - 0.587% over ``u_tile_3``
   * - top drop, VSS
     - 0.671% in the head
     - 0.650% over ``u_tile_3``
     - 0.611% over ``u_tile_3``
   * - sum, worst alignment
     - 3.71% VDD, 3.65% VSS
     - not run
     - 3.62% VDD, 3.59% VSS
   * - setup at SS, hold at FF
     - +25.0 ps, +5.0 ps
     - +14.4 ps, +3.8 ps
     - +24.2 ps, +5.4 ps
   * - hold buffers, top's own power
     - 8,897, 23.2 mW
     - 8,975, 25.4 mW
     - 10,110, 27.0 mW

The VSS drop still misses the 0.6% share by 0.011 points, and the row stays in ``signoff/pending``.
Not tried: moving current away from ``u_tile_3``'s middle, which would be a change to the tile.
