Release 1.0
===========

Release 1.0 is commit ``e62983a``, tagged ``v1.0``. ``make signoff`` ran on a clean clone of
``e62983a`` itself, in a new build folder under the build cache, empty at the start, at 8 threads
for the layout, from 19:49 to 21:59 UTC (131 minutes). ``make handoff`` and ``make
handoff-check`` followed in the same folder. Every verdict and figure of that run matched what the
README gave before it (the figures of the release run of commit ``84e70e4``, below), and every
layout is bit-identical to that run's: the tile's DEF, GDS and netlist and the top's DEF, GDS and
netlist compare equal byte for byte, and ``make ir-maps`` drew the four committed IR maps again
byte for byte. The commits after ``e62983a`` change the records, the README, the documents and
the committed pictures.

The tag stood on ``49cef10`` before. Review draws on that release found a DRC marker in every
copy of the tile and a draw of mutants under its bar (see *Release of commit 49cef10* below).
The ECO stage now routes the tile's net ``_08001_`` again from M2 up (commit ``6932f6b``), and
the bench sets every tile's selects and checks three more reset outcomes (commit ``6c8286e``,
see *Bench after the review draws*), so the release was run again: first on ``84e70e4``, where
the top's figure record failed, and then, with those figures recorded again, on the tag.

The run at the tag
------------------

Nothing else ran on the machine during the run; the review draws of DRC and a CI run started
only after ``make handoff-check`` had ended. The load came from ``make signoff``'s own steps,
which run side by side (16 to 27 on 15 cores while the tile's sign-off, the top's layout and
later the top's sign-off and the IR alignments overlapped).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS
     - 19:49 to 19:57
     - DEF, GDS and netlist bit-identical to the run of ``84e70e4``
   * - tile sign-off (run 9), beside the top's layout
     - 19:57 to 20:28
     - SIGNOFF OPEN, 27 passed, open ``ir`` (4.18% VDD, 3.11% VSS on ``u_tile_6``); setup
       +38.7 ps, hold +1.0 ps; power 36.50 mW; mutants 30 of 30 and 20 of 20 (29 of 30 by the
       design's own bench alone); ``record`` passed (19 of 19 items); the bench's twelve runs
       took 51 s in all
   * - top, synthesis to GDS
     - 19:57 to 20:17
     - DEF, GDS and netlist bit-identical to the run of ``84e70e4``: 41,346 placed cells, 17,547
       of them hold buffers
   * - top sign-off (run 10)
     - 20:17 to 21:31
     - SIGNOFF OPEN, 28 passed, open ``ir`` (0.71% VDD, 0.81% VSS) and ``levels``; ``record``
       passed (20 of 20 items) with the figures recorded at ``e62983a``; the timing audit passed
       (``sdc``, ``clocks``, ``constrained``, ``exceptions``); DRC and LVS passed; setup +15.0 ps
       (SS), hold +6.7 ps (FF); power 319.84 mW; mutants 29 of 30 and 20 of 20; the bench's
       runs took 55 s in all
   * - the tile's IR at the eight bump alignments, beside the top's sign-off
     - 20:17 to 21:35
     - 2.54% to 4.18% on VDD and 2.51% to 3.76% on VSS, worst ``u_tile_6`` on VDD and
       ``u_tile_1`` on VSS, as before
   * - the project's scripts, three at a time
     - 21:35 to 21:59
     - flat timing passes in both modes at both corners: func SS +13.4 / +21.9 ps, FF +183.4 /
       +6.2 ps; shift SS +953.5 / +22.0 ps, FF +1124.6 / +6.8 ps (setup / hold); skew 18.0 ps in
       a tile, 48.5 ps across the hierarchy, port registers within 27.0 ps of the mean; SLVT 0%
       at both levels; ``ir_sum`` fails as listed (4.89% VDD on ``u_tile_6``, 4.57% VSS on
       ``u_tile_1``); IR maps drawn
   * - scan shift and the four-state reset check, both levels
     - 21:59
     - pass: 20 tile chains (381 flops at most), 175 top chains (65,868 scan flops in all)
   * - ``make handoff``
     - 21:59 to 22:03
     - GDS, LEF, netlists, Liberty, SPEF and SDC of both levels
   * - ``make handoff-check``
     - 22:03 to 22:12
     - every level, mode and corner within 10 ps of sign-off; tile setup 38.6 ps against 38.7 ps,
       hold 1.1 ps against 1.0 ps; top setup 12.3 ps against 15.0 ps, hold 7.0 ps against 6.7 ps

``make signoff`` exited with status 2, and only because ``ir_sum`` fails as its row in
``signoff/pending`` says. The report excerpts are ``runs/excerpts/phv_tile_signoff_9.txt`` and
``phv_top_signoff_10.txt``; ``flat_timing.txt`` and ``skew.txt`` hold lines that this run printed
word for word, as the run of ``84e70e4`` did.

Against the README
~~~~~~~~~~~~~~~~~~

Each figure of the README's table and status was compared with this run's output: the verdicts
(tile OPEN on ``ir``; top OPEN on ``ir`` and ``levels``), slack at both levels, flat timing,
skew, clock slew, port registers, utilization, die areas, cell counts, SLVT share, IR at both
levels and at each alignment, the IR sum, scan, coverage and mutants. All agree. Two things
differ from the run of ``84e70e4``: the top's ``record`` now passes, which was the reason for the
run, and the bench's runs took 51 s (tile) and 55 s (top) against 50 s there; the top's sign-off
printed its bench time this time only. Both are over the 40 s at which sign-off notes that
gatesim and mutants run slow, as the README lists among the weaknesses.

Verdicts at the tag
~~~~~~~~~~~~~~~~~~~

Tile: SIGNOFF OPEN on ``ir`` (run 9). Top: SIGNOFF OPEN on ``ir`` and ``levels`` (run 10), with
``levels`` open because the tile's own sign-off is open. The project's checks that miss are the
IR sum only. Release 1.0 is therefore not signed off: its open rows are the IR drop at both
levels, the ``levels`` check and the IR sum, each listed in ``signoff/pending`` with its figure and
cause.

Release run of commit 84e70e4
-----------------------------

The machine was shared for most of the run: a review DRC of the same layouts, a CI run on a
clean clone and runs of the mutants check held it at a load of 15 to 27 on 15 cores, so the
times below are longer than on a quiet machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS
     - 16:21 to 16:28
     - no router marker; setup +33.85 ps, hold +3.53 ps after the ECO stage (flow); DEF and GDS
       bit-identical to the tile built for commit ``6932f6b``
   * - tile sign-off (run 8), beside the top's layout
     - 16:28 to 17:00
     - SIGNOFF OPEN, 27 passed, open ``ir`` (4.18% VDD, 3.11% VSS on ``u_tile_6``); setup
       +38.7 ps, hold +1.0 ps; power 36.50 mW; mutants 30 of 30 and 20 of 20 (29 of 30 by the
       design's own bench alone); ``record`` passed (19 of 19 figures); the bench's twelve runs
       took 50 s in all under the load
   * - top, synthesis to GDS
     - 16:28 to about 16:50
     - no router marker; setup +19.4 ps, hold +6.2 ps after the ECO stage (flow); 41,346 placed
       cells, 17,547 of them hold buffers; DEF bit-identical to the top built for commit
       ``6932f6b``
   * - top sign-off (run 9)
     - 17:00 to 18:10
     - SIGNOFF FAIL on ``record`` alone, 27 passed, open ``ir`` (0.71% VDD, 0.81% VSS) and
       ``levels``; the timing audit passed (``sdc``, ``clocks``, ``constrained``,
       ``exceptions``); DRC and LVS passed; setup +15.0 ps (SS), hold +6.7 ps (FF); clock slew
       34.9 ps at TT; port registers within 22.4 ps of the mean; power 319.84 mW; mutants 29 of
       30 and 20 of 20
   * - the tile's IR at the eight bump alignments, beside the top's sign-off
     - 17:00 to about 18:00
     - 2.54% to 4.18% on VDD and 2.51% to 3.76% on VSS, worst ``u_tile_6`` on VDD and
       ``u_tile_1`` on VSS
   * - the project's scripts, three at a time
     - 18:10 to 18:39
     - flat timing passes in both modes at both corners: func SS +13.4 / +21.9 ps, FF +183.4 /
       +6.2 ps; shift SS +953.5 / +22.0 ps, FF +1124.6 / +6.8 ps (setup / hold); skew 18.0 ps in
       a tile, 48.5 ps across the hierarchy, port registers within 27.0 ps of the mean; SLVT 0%
       at both levels; ``ir_sum`` fails as listed (4.89% VDD on ``u_tile_6``, 4.57% VSS on
       ``u_tile_1``); IR maps drawn
   * - scan shift and the four-state reset check, both levels
     - 18:39 to 18:40
     - pass: 20 tile chains (381 flops at most), 175 top chains (65,868 scan flops in all)
   * - ``make handoff``
     - 18:40 to 18:43
     - GDS, LEF, netlists, Liberty, SPEF and SDC of both levels
   * - ``make handoff-check``
     - 18:43 to 18:53
     - every level, mode and corner within 10 ps of sign-off; top setup 12.3 ps against 15.0 ps,
       hold 7.0 ps against 6.7 ps (see *Hand-off views timed afresh*)

``make signoff`` took 139 minutes and exited with status 2: ``ir_sum`` fails as its row in
``signoff/pending`` says, and the top's record failed. The report excerpts are
``runs/excerpts/phv_tile_signoff_8.txt``, ``phv_top_signoff_9.txt``, ``flat_timing.txt`` and
``skew.txt``. The tile's DEF and GDS, and the top's DEF, are bit-identical to those of a build
of commit ``6932f6b`` made earlier in the session in another folder, so the review draw below
stands for this build too.

The top's record
~~~~~~~~~~~~~~~~

The top was built again because its tile changed, and its figures moved from those recorded at
``49cef10``. Two moved past the record's bounds::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 4881.6, recorded as 4641.6 (within 92.8)
            fail setup_slack_ns: 0.015, recorded as 0.030525 (within 0.0148)

The worst setup path of the top is now a head input, ``par_phv[235]`` into
``u_head.skid_entry[0].slice[7].data[11]``, where run 8 had ``tm_valid`` into a skid slice's
clock gate. The top holds 471 more hold buffers (17,547) and about 1,740 more cells in all; hold
improved from +0.1 ps to +6.7 ps at FF. The moved figures were written with ``signoff run
signoff/phv_top.toml --only placement,size,routing,power,slack --record`` on the release build
(commit ``e62983a``), and ran the same checks with ``record`` and without ``--record``:
``record`` passed 10 of 10 items, with placement, size, routing, power and slack passing
again. The whole top sign-off then ran at ``e62983a`` in the run at the tag (run 10), where ``record``
passed 20 of 20 items.

Compared with the README of that time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before this run the README gave the figures of the release of ``49cef10``. The tile's came out the
same but for the power (36.50 mW from 36.74 mW, with the bench's new workload maps) and the IR
drop (4.18% and 3.11% from 4.19% and 3.12%). The top's moved as follows, and the README now
gives this run's:

- setup +15.0 ps, from +30.5 ps; hold +6.7 ps, from +0.1 ps;
- flat timing: func SS setup +13.4 ps, from +32.9 ps; FF hold +6.2 ps in func and +6.8 ps in
  shift, from +1.2 ps and +1.0 ps;
- skew across the hierarchy 48.5 ps, from 48.4 ps; port registers 27.0 ps from the mean in flat
  timing, from 17.4 ps, and 22.4 ps by the top's sign-off, from 16.6 ps; the top's clock slew
  34.9 ps, from 40.9 ps;
- 41,346 placed cells with 17,547 hold buffers, from 39,607 and 17,076;
- power 319.84 mW, from 319.24 mW; the top's IR 0.71% and 0.81% as before; the IR sum 4.89% on
  VDD and 4.57% on VSS, from 4.91% and 4.59%;
- mutants at the top 29 of 30, from 30 of 30 (see *Bench after the review draws*).

Verdicts of that run
~~~~~~~~~~~~~~~~~~~~

Tile: SIGNOFF OPEN on ``ir`` (run 8). Top: SIGNOFF FAIL on ``record`` with ``ir`` and ``levels``
open (run 9); with the figures recorded again, the checks that failed or are open were the IR
drop and ``levels``, which follows from the tile's open IR, as the run at the tag then showed.

What was not run
----------------

A chip-level timing session with the top's own Liberty view was not run. The DRC deck samples
windows (36 of 108 at the tile, 237 of 1,185 at the top); the draws with other seeds are below.
The ``--release`` bars were not run, since items are open. CI (``.ci/run`` with an empty HOME)
passed 24 of 24 in 1,573 s on a clean clone of commit ``76f9043`` (the release with its records),
and passed at the last landing (commit ``1303671``) in 1,545 s. After the run at the tag it passed
24 of 24 in 2,059 s on a clean clone of ``a94632d`` while the three DRC draws below ran beside it,
over the 30 minutes that CI aims at, and 24 of 24 in 1,488 s on a clean clone of ``71b79fd`` with
nothing beside it.

Review draws
------------

The top's DRC with ``--seed 2``, which failed ``V0.M1.AUX.3`` on the release of ``49cef10``, was
run on the layouts of this release (the build of ``6932f6b``, bit-identical) and passed:
3 of 3 items, 237 windows, no judged marker (``runs/excerpts/review_draws.txt``). The mutant
draws with seeds 2 and 3 of the new bench are in *Bench after the review draws*: the top catches
27 of 30 with seed 2 (from 25) and 29 of 30 with seed 3, the tile 30 of 30 with both.

On the build of the run at the tag, three more DRC draws ran after ``make handoff-check``, side
by side: the tile with ``--seed 3`` and ``--seed 4`` (36 windows of 108 each) and the top with
``--seed 3`` (237 windows of 1,185). All three passed with no judged marker
(``runs/excerpts/review_draws.txt``). The draws may overlap one another and the default draw, and
which windows each drew was not listed, so the share of the die that the deck has seen is not
known; no draw covers every window.

Release of commit 49cef10
-------------------------

The tag stood on ``49cef10`` from the previous session. Its ``make signoff`` on a clean clone took
107 minutes on a quiet machine: tile sign-off run 7 SIGNOFF OPEN on ``ir`` (4.19% VDD, 3.12%
VSS), top sign-off run 8 SIGNOFF OPEN on ``ir`` (0.71%, 0.81%) and ``levels`` with 28 checks
passed (setup +30.5 ps, hold +0.1 ps), flat timing passed in both modes at both corners (worst
hold +1.0 ps in shift at FF), ``ir_sum`` failed as listed (4.91% VDD, 4.59% VSS), and every
hand-off session agreed with sign-off within 10 ps. Its excerpts are
``runs/excerpts/phv_tile_signoff_7.txt`` and ``phv_top_signoff_8.txt``.

Review draws on that release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off samples DRC windows and mutants by a seed. After the release run, other draws were
made on the same build with ``signoff run ... --only drc`` or ``--only mutants`` and ``--seed 2``
or ``--seed 3``, each in its own folder (excerpts in ``runs/excerpts/review_draws.txt``):

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Draw
     - Verdict
     - Result
   * - tile DRC, seed 2
     - pass
     - 36 other windows of 108
   * - top DRC, seed 2
     - **fail**
     - ``V0.M1.AUX.3``: 2 markers, at (76.75, 69.17) and (166.41, 69.17), the same point
       (36.62, 49.01) of the tile in ``u_tile_0`` and ``u_tile_1``
   * - tile mutants, seed 2
     - pass
     - 28 of 30 and 20 of 20
   * - top mutants, seed 2
     - **fail**
     - 25 of 30 (83.3%, at least 85%) and 19 of 20
   * - tile mutants, seed 3
     - pass
     - 27 of 30 and 19 of 20; 25 of 30 (83.3%) by the design's own bench alone, which the
       release bars would count
   * - top mutants, seed 3
     - pass
     - 28 of 30 and 19 of 20

The DRC marker lies in the tile's own layout: net ``_08001_`` jogs on M1 between two M2 tracks
at x = 36.621 um, over the V0 of a cell pin, which widens the M1 around that cut (the same kind
of marker for which the ECO stage already reroutes net ``_15548_`` from M2 up). The tile's
release sign-off drew a window holding that point and its deck marked it, but the tile's
sign-off did not list it; the top's judges the rule, so every copy of the tile carries it into a
top that fails DRC wherever a draw falls on it. Of the tile's 108 windows, the two tile draws
covered 72 and found this one point. The fix was to reroute ``_08001_`` from M2 up in the ECO stage. It was tried first in a scratch clone: the ECO stage run again on the release tile's routed database with
``_08001_`` added to the tile's reroute list ended with no router marker and the same slack
(setup +33.85 ps, hold +3.53 ps in the flow), and the tile's DRC with the default draw, whose
windows hold the point, then marked no ``V0.M1.AUX.3`` anywhere. It changed the tile and so the
top, and led to the release run above.

The surviving mutants: at the top, a crossbar select (``u_tile_3``, operand 16), two
dependency-index bits (``u_tile_3``, ``u_tile_7``), a merge select (``u_tile_1``), the register
port's retry on ``core_ready`` alone, the head's ``out_thread`` reset value (control), the
handshake reset synchronizer's second stage never reset, and the register port's ``issued`` stuck
at 1 (control); in the tile, merge, crossbar and dependency-check selects and the thread maps'
clock-gate enable in reset (control). Most were select logic of one tile that the bench's random
maps left unexercised in that tile. *Bench after the review draws* gives the tests that were
added for them and the survivors that remain.

Earlier release runs
--------------------

The tag ``v1.0`` stood first on commit ``9602023``, whose layouts are those of commit ``75c331e``.
It was moved to ``49cef10`` because ``make signoff`` had not run whole on a fresh folder at
``75c331e``. Those earlier runs:

- ``make signoff`` on a clean clone of ``20c1531``: tile sign-off run 6 OPEN on ``ir``; top
  sign-off run 5 FAILED on the clock slew at the head's skid registers (64.7 ps at TT with the
  skid slice gates as ICGx4) and on ``record``. ``make signoff`` then stopped at a failing level,
  so the IR alignments and the scripts did not run.
- Commits ``6dcfbd8`` (ICGx5) and ``75c331e`` (ICGx6p67DC), rebuilt in the same folder: top
  sign-off run 6 (``record`` failed, the top's rows having been dropped to be written again) and
  run 7 with ``--record``, SIGNOFF OPEN on ``ir`` and ``levels``, 27 passed; the eight IR
  alignments; the scripts, where flat timing missed hold by 0.3 ps at FF in the shift mode on
  ``par_valid`` into the head's write pointer; scan, reset and the hand-off.

Since then, commit ``377b473`` repairs the head's inputs against data 5 ps early in the flow
(see *Hold across the hierarchy*), commit ``636febd`` runs the tile's sign-off beside the top's
layout and the IR alignments beside the top's sign-off (107 minutes here, against about 3.5
hours one step after another), and commit ``49cef10`` records the rebuilt top's figures.
