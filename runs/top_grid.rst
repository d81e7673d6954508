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
