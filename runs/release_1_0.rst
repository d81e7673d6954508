Release 1.0
===========

Release 1.0 is commit ``49cef10``, tagged ``v1.0``. It was signed off by one ``make signoff`` on
a clean clone of that commit, in a new build folder under the build cache, empty at the start,
at 8 threads for the layout, on this machine with nothing else running. ``make handoff`` and
``make handoff-check`` followed in the same folder. The commits after ``49cef10`` change the
records, the README, the documents and the committed pictures, and drop from ``signoff/pending``
the row ``flat_timing``, which this run passed (a listed row that passes changes no verdict).

The run
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS
     - 10:27 to 10:34
     - no router marker; DEF and GDS bit-identical to the tile of every release run since commit
       ``d6572f0``
   * - tile sign-off (run 7), beside the top's layout
     - 10:34 to 11:01
     - SIGNOFF OPEN, 27 passed, open ``ir`` (4.19% VDD, 3.12% VSS on ``u_tile_6``); setup
       +38.7 ps, hold +1.0 ps; mutants 30 of 30 and 20 of 20 (29 of 30 "by the design's own bench
       alone, which is what binds at a release", the 30th caught by the tile's added bench);
       ``record`` passed (19 of 19 figures)
   * - top, synthesis to GDS
     - 10:34 to 10:55
     - no router marker; setup +15.2 ps, hold +6.2 ps after the ECO stage (flow); 17,076 hold
       buffers; the DEF is bit-identical to the top built for commit ``377b473``
   * - top sign-off (run 8)
     - 11:01 to 11:56
     - SIGNOFF OPEN, 28 passed, open ``ir`` (0.71% VDD, 0.81% VSS) and ``levels``; the timing
       audit passed (``sdc``, ``clocks``, ``constrained``, ``exceptions``, 55 minutes);
       ``record`` passed (20 of 20 figures); setup +30.5 ps (SS), hold +0.1 ps (FF); clock slew
       40.9 ps at TT; mutants 30 of 30 and 20 of 20
   * - the tile's IR at the eight bump alignments, beside the top's sign-off
     - 11:01 to 11:58
     - 2.57% to 4.19% on VDD and 2.52% to 3.77% on VSS, worst ``u_tile_6`` on VDD and
       ``u_tile_1`` on VSS, the same as the release runs before
   * - the project's scripts, three at a time
     - 11:58 to 12:14
     - flat timing passes in both modes at both corners: func SS +32.9 / +9.5 ps, FF +186.3 /
       +1.2 ps; shift SS +927.7 / +21.5 ps, FF +1115.8 / +1.0 ps (setup / hold); skew 18.0 ps
       in a tile, 48.4 ps across the hierarchy, port registers within 17.4 ps of the mean;
       SLVT 0% at both levels; ``ir_sum`` fails as listed (4.91% VDD on ``u_tile_6``, 4.59%
       VSS on ``u_tile_1``); IR maps drawn
   * - scan shift and the four-state reset check, both levels
     - 12:14 to 12:15
     - pass: 20 tile chains (381 flops at most), 175 top chains (65,868 scan flops in all)
   * - ``make handoff``
     - 12:15 to 12:16
     - GDS, LEF, netlists, Liberty, SPEF and SDC of both levels
   * - ``make handoff-check``
     - 12:16 to 12:22
     - every level, mode and corner within 10 ps of sign-off; top setup 25.7 ps against 30.5 ps,
       hold 6.2 ps against 0.1 ps (see *Hand-off views timed afresh*)

``make signoff`` took 107 minutes and exited with status 2: ``ir_sum`` fails, as its row in
``signoff/pending`` says, and the target fails at the end when a step fails. The report excerpts
are ``runs/excerpts/phv_tile_signoff_7.txt``, ``phv_top_signoff_8.txt``, ``flat_timing.txt`` and
``skew.txt``. ``make pictures`` was run on the same build afterwards; the top's picture and its
two IR maps are from this run, the tile's pictures and maps came out identical.

Compared with the README
------------------------

Before this run the README gave the figures of the runs at commit ``75c331e``. The tile's came
out the same. The top's were compared one by one and the README now gives this run's:

- setup +30.5 ps, from +26.8 ps; hold +0.1 ps as before, now on ``res_data`` into ``u_tile_1``
  rather than on the head's inputs, which read +3.8 ps and more;
- flat timing: every mode and corner passes (shift FF hold +1.0 ps, from -0.3 ps), so the row
  ``flat_timing`` left ``signoff/pending``;
- skew across the hierarchy 48.4 ps, from 46.1 ps; port registers 17.4 ps from the mean, from
  19.4 ps; the top's clock slew 40.9 ps, from 43.3 ps; 17,076 hold buffers, from 16,650;
- the top's IR, the IR sum and the power (319.24 mW) within rounding of the figures before;
- the tile's mutants: 30 of 30, where the README had given 29 of 30 for its sign-off and 30 of 30
  only for a later run of the check alone;
- the top's sign-off now passes 28 checks: ``record`` passes, where run 7 had written the figures
  and not compared them.

Verdicts
--------

Tile: SIGNOFF OPEN on ``ir`` (run 7). Top: SIGNOFF OPEN on ``ir`` and ``levels`` (run 8), where
``levels`` follows from the tile's open IR. The project's checks that miss are the IR sum only.
Release 1.0 is therefore not signed off: its open rows are the IR drop at both levels, the
``levels`` check and the IR sum, each listed in ``signoff/pending`` with its figure and cause.
The review draws below found more: a DRC marker in the tile that fails the top's DRC where a draw
covers it, and a draw of mutants that the top's bench misses below its bar.

What was not run
----------------

CI ran on a clean clone of ``9eb8029`` (the release with its records), with an empty HOME: 24 of
24 in 22.5 minutes, beside two review DRC runs. A chip-level timing
session with the top's own Liberty view was not run. The DRC deck samples windows (36 of 108 at
the tile, 237 of 1,185 at the top), as each sign-off's notes say.

Review draws after the release
------------------------------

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
covered 72 and found this one point. The fix is to reroute ``_08001_`` from M2 up in the ECO stage. It was tried in a scratch clone
(not committed): the ECO stage run again on the release tile's routed database with
``_08001_`` added to the tile's reroute list ended with no router marker and the same slack
(setup +33.85 ps, hold +3.53 ps in the flow), and the tile's DRC with the default draw, whose
windows hold the point, then marked no ``V0.M1.AUX.3`` anywhere. It changes the tile and so the
top, and needs a new release run, which did not fit in this session; main keeps the release's
flow.

The surviving mutants: at the top, a crossbar select (``u_tile_3``, operand 16), two
dependency-index bits (``u_tile_3``, ``u_tile_7``), a merge select (``u_tile_1``), the register
port's retry on ``core_ready`` alone, the head's ``out_thread`` reset value (control), the
handshake reset synchronizer's second stage never reset, and the register port's ``issued`` stuck
at 1 (control); in the tile, merge, crossbar and dependency-check selects and the thread maps'
clock-gate enable in reset (control). By the places the check names, most are select logic of one
tile that the bench's random maps leave unexercised in that tile. The bench programs maps a few times per test, at random,
which covers each tile's selects only in part; a sweep of every select in every tile takes many
register writes, 71 core cycles each (bench run reset_during_access), and was not written. By reading the RTL (not run), the retry on
``core_ready`` alone changes an access only when the core reset falls in the access's last cycle;
the bench accepts both outcomes there, as the interface document allows either. No test was added in this session: each survivor
is open work for the bench.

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
