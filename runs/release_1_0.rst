Release 1.0
===========

Release 1.0 was built and signed off from a clean checkout, in two steps in one build folder
(a new folder under the build cache, empty at the start).

First run: commit ``20c1531``
-----------------------------

``make signoff`` on a clean clone of commit ``20c1531``, at 8 threads, with CI's clean-clone run
and a DRC run of the top on the same machine for the first half hour:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time
     - Result
   * - both levels, RTL to GDS
     - 04:44 to 05:13
     - no router marker; the tile's DEF and GDS are bit-identical to those of its fifth sign-off
   * - tile sign-off (run 6)
     - 05:13 to 05:42
     - SIGNOFF OPEN, 27 passed, open ``ir`` (4.19% VDD, 3.12% VSS on ``u_tile_6``)
   * - top sign-off (run 5)
     - 05:42 to 06:31
     - SIGNOFF FAIL, 26 passed, failed ``clocks`` and ``record``, open ``ir`` and ``levels``

The top failed two checks that the layout work before it had not run::

    fail slew/func/TT: 64.728 ps (at most 60), u_head.skid_entry[3].slice[13].data[6]$_DFF_P_/CLK; 93 of 5050 pins over
    fail cell_area_um2: 4457.5, recorded as 4920.1 (within 98.4)

The first is the skid slice gates of commit ``ee35e3b``: an ICGx4 driving 32 registers leaves
too slow an edge at TT (see the record *Hold across the hierarchy*). The second is the record of
the top's last sign-off figures, which the 5,042 hold buffers removed by the same change put out
of range. ``make signoff`` stops at a failing level, so the IR runs of the eight alignments, the
project's scripts and the scan and reset checks did not run at this commit. ``make handoff`` and
``make handoff-check`` were run on its build and passed at every level, mode and corner.

Second run: commit ``6dcfbd8``
------------------------------

Commit ``6dcfbd8`` makes the skid gates ICGx5 and drops the top's recorded figures, to be
written again by its next sign-off. Between the two commits also came a CI change and the tile's
second bench (see the record list), which touch neither layout. The clone was moved to
``6dcfbd8`` in the same build folder, and the rest was run there:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time
     - Result
   * - the eight IR alignments of the tile (``make ir-copies``)
     - 06:40 to 07:38
     - started at ``20c1531`` and finished at ``75c331e``, on the same tile: 2.57% to 4.19% on
       VDD and 2.52% to 3.77% on VSS, worst ``u_tile_6`` on VDD (4.19%) and ``u_tile_1`` on
       VSS (3.77%), the figures that layout T2 had given
   * - both levels to GDS at ``6dcfbd8`` (ICGx5)
     - 06:40 to 07:02
     - the flow's extraction read 61.8 ps of clock slew at one skid slice at TT, too close to
       the limit; not signed off
   * - both levels to GDS at ``75c331e`` (ICGx6p67DC)
     - 07:02 to 07:34
     - tile bit-identical again; top: setup +11.6 ps, hold +7.2 ps after the ECO stage (flow),
       no router marker, 16,650 hold buffers, 44.5 ps of clock slew at the skids (flow, TT)
   * - top sign-off (run 6)
     - 07:40 to 08:37
     - SIGNOFF FAIL, 27 passed, failed ``record``, open ``ir`` (0.71% VDD, 0.81% VSS) and
       ``levels``; clocks pass (43.3 ps of slew at most), setup +26.8 ps, hold +0.1 ps
   * - top sign-off with ``--record`` (run 7)
     - 08:38 to 09:37
     - SIGNOFF OPEN, 27 passed, open ``ir`` and ``levels``, ``record`` not applicable (the top's
       18 figures written to ``runs/signoff.csv``); the same figures as run 6
   * - the project's scripts (``make -k sign-off-scripts``)
     - 08:37 to 09:26
     - flat timing: func SS +30.2 / +4.2 ps, FF +189.3 / +0.3 ps, shift SS +925.8 / +16.8 ps,
       shift FF +1115.1 / -0.3 ps (open, ``par_valid`` to ``u_head.write_pointer[0]``); skew
       18.0 ps in a tile and 46.1 ps across the hierarchy; SLVT 0% at both levels; IR sum
       4.91% on VDD and 4.59% on VSS at the worst alignments (open); IR maps drawn
   * - scan and reset checks of both levels
     - 09:26 to 09:27
     - scan shift through 20 tile chains and 175 top chains, and the four-state reset check, pass
       at both levels
   * - ``make handoff`` and ``make handoff-check``
     - 08:47 to 09:35
     - every level, mode and corner within 10 ps of sign-off; the top's worst setup 25.1 ps
       against 26.8 ps (SS), worst hold 1.0 ps against 0.1 ps (FF)

The first top sign-off at ``75c331e`` failed ``record`` because the top's rows had been taken out
of ``runs/signoff.csv`` to be written again, and the command asks for a run with ``--record``
for that::

    error run: runs/signoff.csv has no row for phv_top: run once with --record, and commit it

Run 7 is that run, on the same build, in a folder of its own so that the scripts could read run 6
meanwhile. The hand-off was made beside the scripts and checked after them.

Verdicts
--------

Tile: SIGNOFF OPEN on ``ir`` (run 6). Top: SIGNOFF OPEN on ``ir`` and ``levels`` (run 7). The
project's checks that miss are listed in ``signoff/pending``: the IR sum and one flat hold path
in the shift mode. Release 1.0 is therefore not signed off.

What was not run
----------------

The whole of ``make signoff`` was not repeated on a fresh folder at ``6dcfbd8``. Its tile stage
was rebuilt there from the clock tree step, because the step's script changed, and came out
bit-identical to the tile of the first run (DEF and GDS), so the tile's sign-off run 6 stands for
it and was not repeated.
