Hold buffers of the top
=======================

Release 1.0's top holds 17,547 hold buffers, which draw 6.93 mW of the top's own 27.9 mW under the
power virus (*Power breakdown of release 1.0*). The README put most of them between tiles and the
run records on the head's inputs and the register port's forwarding stages. Both were read again
from the release layout (release run of ``e62983a``, top sign-off run 10): each hold buffer is
classed by the worst FF hold path through it, in the flow's mode on the extracted routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 10 12 12

   * - Paths padded (end from launch)
     - Buffers
     - Added at tree / global route / ECO
     - Slack now (ps)
     - Launch at FF (ps)
     - Capture at FF (ps)
   * - head skid registers from ``par_phv``, ``tm_phv``
     - 6,108
     - 56 / 5,928 / 124
     - 29.4
     - 228.0
     - 264.9
   * - ``opd_*`` and ``byp_sel`` ports from the tiles
     - 3,568
     - 2,522 / 848 / 198
     - 74.1
     - 286.4
     - 264.8
   * - tiles' ``res_data`` pins from the ``res_data`` ports
     - 2,908
     - 30 / 2,878 / 0
     - 25.1
     - 229.0
     - 153.2 (tile pin)
   * - tail registers from tile 7, and ``dep_*``
     - 2,370
     - 1,518 / 793 / 59
     - 49.5
     - 264.8
     - 264.8
   * - head, skids into the head register, scan links
     - 967
     - 5 / 842 / 120
     - 23.4
     - 243.5
     - 278.2
   * - register port forwarding stages and read-back
     - 606
     - 192 / 403 / 11
     - 64.5
     - 231.9
     - 268.8
   * - ``pay_in`` and ``pay_out``
     - 557
     - 517 / 33 / 7
     - 70.4
     - 294.1
     - 264.8
   * - scan ports
     - 363
     - 82 / 267 / 14
     - 33.6
     - 230.0
     - 153.5
   * - ``reg_*`` inputs on ``reg_clk``
     - 95
     - 0 / 92 / 3
     - 14.6
     - 76.8
     - 86.4

Values are medians over each class. One buffer lies on a path from tile to tile, and 20 of the
17,547 stand in the channels, so the README's account was wrong. The forwarding stages hold only
3.5% of them. The largest class is real: the head's inputs need about 35 ps each, because their
budgets count from the reference register's early arrival while the skids capture on its late one
(39 ps apart at FF with the derates), plus 8 ps of uncertainty and the flow's margins.

Cause
-----

8,217 of the 17,547 buffers (47%) pad paths that meet the flow's 6 ps margin at FF without them in
the final layout, and 4,719 of the 4,922 buffers added at the clock tree stage are among them. The
clock tree stage loads the constraints again after the tree is built, and loading them puts back
the platform's wire values, whose clock value is that of thin lower layers. Global routing and the
ECO set the M5 tree's values again, the clock tree stage did not. On the platform's values the top's
tree came out about half as late again as routed (the reference register at 348 ps early and 404 ps
late against 227 ps and 270 ps routed), and every skew and derate spread along the row grew by the
same factor, so hold repair padded thousands of paths that routing then relieved.

The tiles' outputs to the ``opd``, ``byp`` and ``pay_out`` ports and to the tail (about 6,500
buffers) were padded at the tree stage in that way and hold 30 to 75 ps of slack in the final
layout. The register port's forwarding stage 5 spans 84 ps of clock by itself, because its 46
registers stand between x = 352 and 606 um behind one gate, but that accounts for about 440
buffers at most. Forwarding from the far end would not change hold.

Fix
---

The clock tree stage sets the M5 tree's wire values again after loading the constraints, at both
levels. At the top, where hold repair on placed wires gave the head's inputs up to eleven buffers
each and took their setup margin at SS, hold is repaired only after global routing and in the ECO.

The res_data margin
-------------------

The top's own hold at FF was +0.1 ps on ``res_data`` into ``u_tile_1`` (top sign-off run 10). The
path, ``res_data[536]`` through one port buffer into ``u_tile_1/res_data[248]``, had no hold buffer:
in the flow it read +6.2 ps and repair stopped at its 6 ps margin. Sign-off takes the register
nearest the mean at FF alone as reference, and reads it about 6 ps worse, as it did the head's
inputs. Two changes restore a margin. The tile pads its own result paths 10 ps beyond its budget
in the flow, with delay cells, which lowers the hold that the tile's view asks at ``res_data``, and
the top repairs ``res_data`` against data 5 ps earlier than its budget in the flow, as it does at
the head's inputs. No sign-off mode reads either.

Result
------

The top was built again with both fixes on the tile of R26 (layout R28). It holds 12,575 hold
buffers, against 17,547, classed in the same way on its extracted final database:

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 10 12 12

   * - Paths padded (end from launch)
     - Buffers
     - Added before global route / at it / ECO
     - Slack now (ps)
     - Launch at FF (ps)
     - Capture at FF (ps)
   * - head skid registers from ``par_phv``, ``tm_phv``
     - 6,946
     - 828 / 6,117 / 1
     - 39.2
     - 239.6
     - 271.5
   * - ``opd_*`` and ``byp_sel`` ports from the tiles
     - 3,850
     - 34 / 3,816 / 0
     - 54.7
     - 277.5
     - 272.6
   * - head, skids into the head register, scan links
     - 900
     - 5 / 841 / 54
     - 21.1
     - 245.3
     - 281.6
   * - register port forwarding stages and read-back
     - 344
     - 2 / 340 / 2
     - 34.9
     - 238.5
     - 277.5
   * - tail registers from tile 7, and ``dep_*``
     - 211
     - 0 / 211 / 0
     - 42.7
     - 295.1
     - 280.0
   * - scan ports
     - 121
     - 0 / 121 / 0
     - 38.8
     - 241.6
     - 269.6
   * - tiles' ``res_data`` pins from the ``res_data`` ports
     - 109
     - 0 / 109 / 0
     - 17.9
     - 235.4
     - 151.6 (tile pin)
   * - ``reg_*`` inputs on ``reg_clk``
     - 88
     - 1 / 77 / 10
     - 14.4
     - 71.3
     - 81.2
   * - ``pay_in`` and ``pay_out``
     - 6
     - 0 / 6 / 0
     - 20.9
     - 245.0
     - 147.3 (tile pin)

The tail and the payload ports lost nearly all of theirs, and ``res_data`` fell from 2,908 to
109, because the tile now pads its own result paths with delay cells. The head's inputs gained
838: they are the one class whose need is real, and global routing now pads all of it. The
setup repair at the tree stage still added 870 buffers of its own, which the tree stage does not
ask for, and hold repair after global routing stopped at its cap of 40% with 11,507 buffers and
-15.5 ps left, which the ECO closed with 67 more.

4,653 of the 12,575 (37%) still pad paths that would meet the 6 ps margin without them, 3,647 of
them on the ``opd`` and ``byp`` ports. Timed again in the global route stage's own view, the
clocks come out 25 to 33 ps later at FF than when extracted, and the median padded path has
7.5 ps less slack, so repair at that stage pads past what the routed layout needs. Extracting
before that repair, or repairing those ports only in the ECO, would remove most of them; neither
was run.

The flow's worst hold at FF is now +2.8 ps, on ``u_head.skid_entry[3].slice[19].data[1]`` into
``u_head.head_slice[19].data[1]``, inside the head. The skid's clock arrives early by design
(its gate drives the registers itself, for the head's inputs), the head slice's late, 49 ps
apart, and the ECO could not pad it: the 12 by 6 um window around it is 99.6% full. No hold
buffer lies on it.

The top on the final tile of release 1.1 (R31, on R30) holds 12,493 hold buffers and ends the
ECO at +5.4 ps of setup and +7.4 ps of hold in the flow's view, with no router marker; it was not
classed again.

On the virus run (top run 12, ``checks/power_breakdown.py --level top``), the top's own cells draw
25.67 mW against 27.88 mW at release 1.0: the hold buffers 4.35 mW against 6.93 mW, the head
5.21 mW against 5.28 mW, and the port buffers 8.75 mW against 8.00 mW (the rise was not analysed;
the tiles' ``opd`` outputs now reach the top's port buffers without a buffer of their own).

Setup margin at the head's inputs
---------------------------------

Flat timing on the release-1.1 layouts (tile run 11, top run 12) read -1.7 ps of setup at SS in
func on ``par_phv[515]`` into ``u_head.skid_entry[0].slice[16].data[3]``, where the top's own
sign-off read +10.4 ps at worst: hold repair after global routing had put ten hold buffers (about
250 ps at SS) on that input, and flat timing counts the input delay from the mean clock arrival of
all registers, the tiles' included, while the top counts from its own. The constraints now time the
head's inputs 15 ps later for setup in the flow alone, so that hold repair leaves that much setup
in hand; sign-off's modes read the budget as before.

On R30's tile the top built so (R32) ended the ECO stage at +1.1 ps of setup and +6.5 ps of hold in
the flow's view, with 12,730 hold buffers (12,493 at R31). Hold repair after global routing again
stopped at its buffer cap with hold still missed, and the ECO stage closed it.

The reference register of the port budgets
------------------------------------------

The top's sign-off in the release-1.1 release run on commit ``2e3afad`` (top run 18, layout R34)
failed hold at FF by 6.7 ps, in both modes, on 113 of 23,050 endpoints: the scan inputs into the
tiles, worst ``scan_in[132]`` into ``u_tile_6/scan_in[12]``, where the flow's ECO stage had ended at
+5.8 ps of hold. The port budgets count from the register whose clock arrives nearest the mean,
which the constraints choose when they are read. The ECO stage read them before extraction, on
wires of no delay, and chose ``tile_reset_n[4]``, whose routed clock arrives at 251.3 ps at FF;
sign-off, reading them on its extracted wires, chose a skid register of the head at 237.3 ps. Timed
on sign-off's own parasitics, the flow's session read +7.3 ps on that path, 14.0 ps better than
sign-off, and exactly the two registers' difference.

With the constraints read on extracted wires, the flow chooses a head register at 235.0 ps and
reads -0.8 ps on the same path; the 5.9 ps left against sign-off's -6.7 ps come from the two
extractions and the choice (2.3 ps). The ECO stage now reads the constraints after extraction, at
both levels, and keeps 9 ps of hold in hand at the top (6 ps before). The tile's worst hold path in
the same run, ``pay_in[186]`` into the west payload register, read +1.1 ps in the flow so and
+0.2 ps in sign-off (tile run 17).
