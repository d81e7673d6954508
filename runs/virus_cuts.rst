Virus power cuts of release 1.1
===============================

Release 1.0 misses the tile's IR share (4.18% on VDD on ``u_tile_6`` against 1.8%) at 36.50 mW of
virus power, and two grid approaches were spent on it (see *Tile grid shaped by the bump rows*).
The drop is linear in current, so release 1.1 lowers the current where *Power breakdown of release
1.0* puts it: the PHV copies (10.45 mW), the clock tree (4.80 mW), the port buffers (4.09 mW) and
the repair buffers (4.05 mW). Each cut was laid out in full and run with ``signoff run
signoff/phv_tile.toml --only power,ir -D copy=u_tile_6`` in a folder of its own, before the next
was added, and every drop below comes from such a run, none is scaled from power.

==========================  =========  =========  =========  =========
Tile, virus run             1.0        a          a+b        a+b+c
==========================  =========  =========  =========  =========
registers (mW)              17.44      12.47      12.38      12.52
clock gates                 0.51       0.40       0.40       0.34
clock tree                  4.80       3.63       3.51       3.15
port buffers                4.09       4.15       3.27       3.23
repair buffers              4.05       4.86       4.95       4.94
hold buffers                0.72       0.75       0.73       0.54
logic                       4.86       5.49       6.14       6.15
total (mW)                  36.50      31.76      31.40      30.89
IR drop VDD, ``u_tile_6``   4.18%      2.92%      3.17%      3.05%
IR drop VSS, ``u_tile_6``   3.11%      2.62%      2.67%      2.63%
setup, flow, SS (ps)        +33.9      +33.2      +29.6      +34.0
hold, flow, FF (ps)         +3.5       +6.3       +5.8       +3.0
placed cells                33,864     34,037     33,248     32,159
hold buffers                3,292      4,540      4,285      3,142
cell area, flow (um2)       5,328      5,512      5,442      5,345
die (um)                    83.54 x    84.13 x    82.94 x    82.94 x
                            116.10     117.18     115.29     115.29
==========================  =========  =========  =========  =========

Release 1.0 is tile sign-off run 9 of the release run of ``e62983a``. The groups come from
``checks/power_breakdown.py`` on each run's per-instance table and its DEF, the slacks from the
flow's report after the ECO (both corners on extracted wires), and the cell counts from the DEF,
fill and taps left out. The outline of each layout followed from its own cell area, so the die
moved between runs and with it the cells under the bump squares: the figures of a and a+b differ
by outline as well as by cut. The last outline, set by the bump rows, is in the specification,
section "Tile outline".

a. The PHV wait as a rotating buffer
------------------------------------

The five copies from c2 to c6 became five entries written in turn by a one-hot pointer, and the
merge reads the entry that the pointer names (see the specification, section "Tile pipeline").
The entries' 3,200 data flops now see a clock edge once in five cycles on the virus run, and the
copies fell from 10.45 mW to 3.76 mW, less the read select's logic. The registers as a whole fell
by 5.0 mW. Every other group grew a little: ``in`` now drives the five entries as well as the
crossbar, which costs 0.8 mW of repair buffers. The entries stand in the middle band where the
copies stood (centre at x 57.9 um against 53.2 um before), and the selected word goes east to
the merge. The worst points moved from a ``pay_out`` buffer to gated clock root buffers at the
east edge::

    fail drop/VDD: 2.9151 % (at most 1.8), 18.4 mV at clkbuf_0__07746_ (79.704, 53.19)
    fail drop/VSS: 2.6183 % (at most 1.8), 16.5 mV at clkbuf_0__07758_ (80.352, 96.12)

The locked testbench, coverage and mutants passed at both levels on this RTL (``--only
lock,design,bench,mutants,coverage``), the tile's mutants at 96.7% by its own testbench alone, as
at release 1.0.

b. Port buffers only where they serve
-------------------------------------

Flat timing at FF over the release-1.0 layouts, in both modes and on all eight copies, gave every
bit of ``opd_*``, ``byp_sel`` and ``cfg_rdata`` 23 ps or more of hold beyond its buffer's delay
(worst ``cfg_rdata`` on ``u_tile_6``, 37.3 ps against a 17.1 ps buffer; ``opd_data`` 53.5 ps
against at most 19.5 ps). Placement now gives those 586 ports no buffer, and the PHV and payload
ports and every input keep theirs. The port buffers fell by 0.88 mW, but 0.65 mW of it returned
in the logic, whose output registers and inverters now drive the port load themselves, so the
cut saved 0.36 mW in all. Flat hold over the tile boundaries on the release-1.1 layouts is in
*Release 1.1*.

c. Repair buffers and the clock tree
------------------------------------

The remaining repair buffers were read by what drives them. Most sit on ``in`` (about 600, each
``in`` bit now drives 18 crossbar columns and five entries across the tile), on the merge's
``res`` registers (548, each result column feeds up to 20 containers), on the crossbar's select
registers (about 360) and behind delay cells on the inputs. All are fan-out across the tile that
the function needs, so none was removed.

The clock tree stage loaded the constraints again after the tree was built, which put back the
platform's clock wire values for thin lower layers, and its hold repair padded paths that routing
then relieved (see *Hold buffers of the top*). The stage now sets the M5 tree's values again. At
the tile that left 2,627 hold buffers after the tree stage, against 3,869 before.

The tree put a BUFx12f at the root of every gated clock, 264 of them in the tile, each driving one
container's 32 registers or fewer, and under the virus they switch every cycle. They were the
worst points of cut a. The tree stage now puts a BUFx6f there, or a BUFx4 for up to 8 registers
(253 resized in this run; see below for the PHV entries). The clock tree fell by 0.36 mW and the hold buffers by 0.19 mW, and the worst VSS
point left the east edge::

    fail drop/VDD: 3.0463 % (at most 1.8), 19.2 mV at output2326 (81.621, 46.71)
    fail drop/VSS: 2.6268 % (at most 1.8), 16.5 mV at clkbuf_0__07870_ (64.098, 4.32)

The worst VDD point is again a port buffer of the PHV or payload at the east edge in the middle
bump row, whose own VDD square lies at the tile's west edge.

Wider M5 risers
---------------

The cuts left fewer cells and, with no buffers on the operand ports, more free M5 over the north
half, so the M5 risers were widened from 0.504 um to 0.6 um on the same 5.4 um pitch (0.696 um had
failed to route at release 1.0 with 209 router markers). Layout R29, the tile of the cuts above
with the bump rows' outline and 0.6 um risers, routed with no marker; global routing's tightest
spot stayed at 121% and the share of the die above 100% rose from 20.9% to 23.3%. On
``u_tile_6``::

    without (tile sign-off run 10):  VDD 3.2462 % at output2844 (82.269, 41.31)
                                     VSS 2.4556 % at clkbuf_0__07759_ (79.488, 96.12)
    with 0.6 um risers (R29):        VDD 2.6198 % at output2457 (82.269, 48.33)
                                     VSS 2.3643 % at u_merge.res[8].value[12]$_DFF_P_ (74.925, 3.78)

The wider risers take 0.63 points off the VDD drop, so they stay.

Clock slew on the PHV entries
-----------------------------

The whole sign-off of the tile with the smaller gated clock roots (tile sign-off run 10, on R26)
failed on clock slew::

    FAIL  clocks       8 of 10 items passed, 2554 s
          fail slew/func/TT: 72.585 ps (at most 60), u_wait_line.entry[4].word[10].value[27]$_DFF_P_/CLK; 32 of 7608 pins over

The PHV entries' registers spread the widest of all the gated groups (up to 77 um of clock wire
on one net), and their clocks run only one cycle in five on the virus run, so a smaller root
there saves little. Their roots stay BUFx12f, and 161 other roots are resized. Layout R30 is the
tile of the release with both changes.

The release-1.1 tile
--------------------

Tile sign-off run 11, the whole sign-off on R30 at commit ``0a500f7``, is OPEN on ``ir`` alone
(26 passed, clock slew 42.7 ps at TT). Against release 1.0 (tile sign-off run 9):

==========================  =============  =============
Tile, virus run             1.0 (run 9)    1.1 (run 11)
==========================  =============  =============
registers (mW)              17.44          12.59
clock gates                 0.51           0.35
clock tree                  4.80           3.25
port buffers                4.09           3.37
repair buffers              4.05           5.04
hold buffers                0.72           0.74
logic                       4.86           6.10
total (mW)                  36.50          31.46
IR drop VDD, ``u_tile_6``   4.18%          2.60%
IR drop VSS, ``u_tile_6``   3.11%          2.36%
setup at SS (ps)            +38.7          +33.1
hold at FF (ps)             +1.0           +4.6
placed cells                33,864         33,259
cell area (um2)             5,285 (57.0%)  5,383 (58.5%)
die (um)                    83.54 x 116.10 83.59 x 116.10
==========================  =============  =============

The virus power fell by 5.0 mW (14%), far less than the 26 mW expected, because the PHV copies
were the one large group whose current the function does not need: ``in``, the payload, ``res``
and ``out`` load random data every cycle on the virus run and draw 18.2 mW between them, and the
fan-out of ``in`` and ``res`` across the tile holds the repair buffers at 5 mW. The drop on
``u_tile_6`` fell by 1.58 points on VDD, 0.65 of them from the 0.6 um risers. The worst VDD cell
is still a PHV port buffer at the east edge in the middle bump row::

    fail drop/VDD: 2.5979 % (at most 1.8), 16.4 mV at output2847 (82.269, 49.95)
    fail drop/VSS: 2.3552 % (at most 1.8), 14.8 mV at u_merge.res[8].value[12]$_DFF_P_ (74.925, 3.78)

All eight alignments
--------------------

Each copy's alignment was run on R30 with ``signoff run signoff/phv_tile.toml --only power,ir -D
copy=u_tile_K`` in a folder of its own (``u_tile_6`` is tile sign-off run 11 itself), at 31.46 mW:

==========  ==========  ==========  ==========================================================
Copy        VDD         VSS         Worst points
==========  ==========  ==========  ==========================================================
u_tile_0    2.61%       **3.01%**   VDD: ``in`` clock root (5.2, 87.2); VSS: leaf buffer (9.0, 64.3)
u_tile_1    2.55%       2.37%       VDD: ``res`` clock root (75.4, 3.5); VSS: ``rebuffer4023`` (69.3, 42.7)
u_tile_2    2.15%       2.06%       the same two cells
u_tile_3    2.32%       1.93%       VDD: ``in`` clock root (5.4, 64.5); VSS: (5.2, 87.5)
u_tile_4    2.64%       2.24%       the same two cells
u_tile_5    **3.06%**   2.72%       the same two cells
u_tile_6    2.60%       2.36%       VDD: port buffer ``output2847`` (82.3, 50.0); VSS: ``res`` (74.9, 3.8)
u_tile_7    2.26%       2.22%       VDD: ``output2847``; VSS: leaf buffer (9.0, 64.3)
==========  ==========  ==========  ==========================================================

The east edge, where release 1.0 peaked, lost the most, and the worst alignment moved from
``u_tile_6`` to ``u_tile_5``, whose peak lies at the west edge among the ``in`` registers' clock
roots. The tile's configuration now names ``u_tile_5``. Tile sign-off run 11 was made on
``u_tile_6`` before the eight were known, so the tile's whole sign-off on ``u_tile_5`` is still to
be run. ``make ir-sum`` over these eight and top run 12 gives 3.67% on VDD (``u_tile_5``) and
3.83% on VSS (``u_tile_0``) at virus power, against 2.4%, from 4.89% and 4.57% at release 1.0.
