Release 1.1
===========

Release 1.1 lowers the virus current at its cause (see *Virus power cuts of release 1.1*). Its
release run is ``make signoff`` on a clean clone of ``main`` in a new, empty build folder under the
build cache, at 8 threads for the layout, followed by ``make handoff`` and ``make handoff-check``
in the same folder. Three such runs were started; the first two stopped on a miss that the
release run found and the flow had not, and each miss was fixed at its cause in the flow before
the next run.

First attempt, commit ``d9f068e``
---------------------------------

The tile was built again from RTL (R30 once more) and its sign-off (run 15) was OPEN on ``ir``
alone: 27 passed, setup +33.1 ps, hold +4.6 ps, 3.06% on VDD and 2.72% on VSS at ``u_tile_5``'s
alignment, 31.46 mW, ``record`` 19 of 19. The top (R32 once more) passed 18 checks in its sign-off
(run 16), up to and including ``power``, and failed ``electrical``: three pins over the 0.32 ns
slew limit at SS in both modes, on one net from ``u_tile_7/phv_out_data[118]`` to two of the tail's
registers 21 um and 61 um away (0.327 ns at the tile's pin, 0.330 ns at the farther register).
The run then lost the top's sign-off to the machine's memory: the tile's IR runs at the eight
bump alignments ran beside it, and their simulator builds (about 2.3 GB each, fifteen at a time)
and the top's IR analysis (10.8 GB) filled the 47 GB. Sign-off runs 12 and 14 had not run
``electrical`` on the top, so the slew miss may have stood since layout R31.

Two changes followed. ``make signoff`` now runs the eight alignments after the top's sign-off,
not beside it. The tile's constraints load its east outputs with 24 fF in the flow (sign-off keeps
the 4 fF budget), the load of the last tile's longest run to the tail. That changed no driver in
the tile: its placement repair found no east output over the limit at 24 fF, and the tile's own
timing put the worst east output at 142 ps of slew with 24 fF. The top built on that tile (R34)
passed ``electrical`` in the next run with its worst slew at 0.235 ns (``load_slew30144/A``), after
the first round of its ECO stage had put 1,659 buffers on 1,658 nets for slew, when its repair
counted 1,763 nets into or over the tiles that needed sharper edges; why the same repair
left the net of the first attempt over the limit was not analysed, since those logs were lost with
the machine.

Second attempt, commit ``2e3afad``
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS (R33)
     - 15:23 to 15:30
     - setup +33.3 ps, hold +2.7 ps in the flow; 5,393 um2
   * - tile sign-off (run 17), beside the top's layout
     - 15:30 to 16:02
     - SIGNOFF OPEN, 27 passed, open ``ir`` (3.03% VDD at ``clkbuf_0__07709_`` (4.8, 64.0), 2.78%
       VSS at ``clkbuf_0__07720_`` (4.7, 90.7), at ``u_tile_5``'s alignment); setup +41.0 ps, hold
       +0.2 ps; power 31.343 mW; ``record`` 19 of 19; the bench's runs took 49 s in all
   * - top, synthesis to GDS (R34)
     - 15:30 to 16:00
     - setup +0.8 ps, hold +5.8 ps in the flow; 12,776 hold buffers
   * - top sign-off (run 18)
     - 16:02 to 16:44, stopped
     - FAILED ``slack``: hold at FF -6.7 ps in func and shift on 113 of 23,050 endpoints, the scan
       inputs into the tiles (see *The reference register of the port budgets* in *Hold buffers of
       the top*); ``electrical`` passed (worst slew 0.235 ns); ``ir`` OPEN at 0.611% on VDD and
       0.654% on VSS (see *M8 and M9 at 2 um on release 1.1* in *M9 over the whole top*); lock,
       size, structure, placement, design, equiv, crossings, rtl, bench, coverage, parasitics,
       corners, grid, macros, gatesim, power, routing, lvs and mutants passed. The run was stopped
       during its DRC and timing audit once the next attempt had started, so that the two did not
       share the cores.

The ECO stage now reads the constraints after extraction, so that it chooses the reference
register of the port budgets as sign-off does, and keeps 9 ps of hold in hand at the top.

The release run, commit ``926f64c``
-----------------------------------

``make signoff`` ran on a clean clone of ``926f64c`` in an empty build folder from 16:11 UTC,
then ``make handoff`` and ``make handoff-check`` in the same folder. The second attempt's top
sign-off was still running for its first half hour, and CI (``.ci/run`` on a clean clone of the
same commit, with an empty HOME) ran beside the tile's sign-off; nothing else ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS (R35)
     - 16:11 to 16:21
     - setup +37.0 ps, hold +2.1 ps in the flow; 5,393 um2; no router marker
   * - tile sign-off (run 19), beside the top's layout
     - 16:21 to 17:13
     - SIGNOFF OPEN, 27 passed, open ``ir`` (3.03% VDD at ``clkbuf_0__07709_`` (4.8, 64.0), 2.78%
       VSS at ``clkbuf_0__07720_`` (4.7, 90.7), at ``u_tile_5``'s alignment); setup +40.6 ps,
       hold +0.9 ps (FF, ``pay_in[70]`` into the west payload register); clock slew 41.4 ps;
       power 31.34 mW; mutants 30 of 30 and 20 of 20; coverage 100% and 100%; ``record`` 19 of
       19; the bench's runs took 48 s in all
   * - top, synthesis to GDS (R36)
     - 16:21 to 16:44
     - setup +1.1 ps, hold +9.1 ps in the flow; 37,051 placed cells, 11,519 of them hold
       buffers; no router marker
   * - top sign-off (run 20)
     - 17:13 to 17:57
     - SIGNOFF FAIL, 27 passed, failed ``record``, open ``ir`` (0.62% VDD, 0.69% VSS) and
       ``levels``: the top's cell area (4,549.4 um2 against 4,332.9) and wire (587,944 um against
       539,831) had moved past the record's 2%. Every other check passed: setup +12.3 ps (SS),
       hold +8.2 ps (FF), 42 of 42 slack items; ``electrical``; the timing audit (``sdc``,
       ``clocks``, ``constrained``, ``exceptions``); DRC and LVS; mutants 29 of 30 and 20 of 20;
       power 277.09 mW with each tile at the 31.34 mW of run 19; the bench's runs took 51 s in all
   * - the tile's IR at the eight bump alignments, after the top's sign-off
     - 17:57 to 19:02
     - 2.28% to 3.03% on VDD and 2.00% to 2.98% on VSS, worst ``u_tile_5`` on VDD and
       ``u_tile_0`` on VSS (one ``--only power,ir`` run per copy, four at a time)
   * - the project's scripts, three at a time
     - 19:02 to 19:28
     - flat timing passes in both modes at both corners: func SS +5.5 / +18.8 ps, FF +180.1 /
       +5.1 ps; shift SS +956.8 / +18.8 ps, FF +1128.1 / +5.1 ps (setup / hold); over the tile
       boundaries setup +77.3 ps (SS) and hold +14.2 ps (FF); skew 29.9 ps in a tile and 54.3 ps
       across the hierarchy, port registers within 19.3 ps of the mean in the tile and 34.4 ps
       flat (149 of 12,079 past the 30 ps aim); SLVT 0% at both levels; ``ir_sum`` fails as
       listed (3.65% VDD on ``u_tile_5``, 3.67% VSS on ``u_tile_0``); IR maps drawn
   * - scan shift and the four-state reset check, both levels
     - 19:28 to 19:31
     - pass: 20 tile chains (7,608 scan flops), 175 top chains (65,908 scan flops in all, at most
       381 flops a chain)
   * - ``make handoff``
     - 19:31 to 19:34
     - GDS, LEF, netlists, Liberty, SPEF and SDC of both levels
   * - ``make handoff-check``
     - 19:34 to 19:40
     - every level, mode and corner agrees with sign-off; tile setup 37.7 ps against 40.6 ps,
       hold 2.0 ps against 0.9 ps; top setup 16.1 ps against 12.3 ps, hold 9.1 ps against 8.2 ps

``make signoff`` exited with status 2, because the top's ``record`` failed in run 20 and
``ir_sum`` fails as its row in ``signoff/pending`` says. The top's cell area and wire had moved
past the record's 2% since the figures of run 14: the ECO stage's first two rounds put about
3,000 buffers on nets into or over the tiles for slew, and its hold repair now counts from the
reference register that sign-off chooses. Commit ``1c731b6`` records the figures of runs 19 and
20, and the top's whole sign-off ran again on the same layouts, in the same build folder, from
that commit (run 21, 18:44 to 19:35, beside the tile's IR runs and the scripts): SIGNOFF OPEN,
28 passed, open ``ir`` (0.62% VDD, 0.69% VSS, as in run 20) and ``levels``; ``record`` passed (20
of 20); every other verdict and figure as in run 20. The whole release run was not repeated.

The report excerpts are ``runs/excerpts/phv_tile_signoff_19.txt``, ``phv_top_signoff_20.txt`` and
``phv_top_signoff_21.txt``; ``flat_timing_release_1_1.txt`` and ``skew_release_1_1.txt`` hold lines
that this run printed. The IR maps, the layout pictures and the placement by unit in
``doc/images`` were drawn from this run's layouts and sign-off outputs.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (runs 9 and 10)
     - Release 1.1 (runs 19 and 20/21)
   * - virus power per tile
     - 36.50 mW
     - 31.34 mW
   * - virus power in all
     - 319.84 mW
     - 277.09 mW
   * - tile IR drop, worst alignment
     - 4.18% VDD, 3.76% VSS
     - 3.03% VDD, 2.98% VSS
   * - top IR drop
     - 0.71% VDD, 0.81% VSS
     - 0.62% VDD, 0.69% VSS
   * - sum of the two
     - 4.89% VDD, 4.57% VSS
     - 3.65% VDD, 3.67% VSS
   * - tile setup / hold
     - +38.7 / +1.0 ps
     - +40.6 / +0.9 ps
   * - top setup / hold
     - +15.0 / +6.7 ps
     - +12.3 / +8.2 ps
   * - top's hold buffers
     - 17,547
     - 11,519
   * - flat timing, worst setup / hold
     - +13.4 / +6.2 ps
     - +5.5 / +5.1 ps
