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

What was not run
----------------

CI was not run on ``49cef10`` in this session; it runs at the next landing. A chip-level timing
session with the top's own Liberty view was not run. The DRC deck samples windows (36 of 108 at
the tile, 237 of 1,185 at the top), as each sign-off's notes say.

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
