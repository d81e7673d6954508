Release 1.2
===========

Release 1.2 mends the register port, whose fault releases 1.0 and 1.1 carry (see *Register port
across short reset pulses*). The tile is release 1.1's. Its release run is ``make signoff`` on a
clean clone of ``d7cd3f5`` in a new, empty build folder under the build cache, at 8 threads for
the layout, followed by ``make handoff`` and ``make handoff-check`` in the same folder. CI
(``.ci/run`` on another clean clone of the same commit, with an empty HOME and only the system's
paths) ran beside it from 07:31 to 07:44 UTC. Nothing else ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time (UTC)
     - Result
   * - tile, RTL to GDS
     - 07:21 to 07:24
     - the DEF byte for byte that of R37 (setup +37.0 ps, hold +2.1 ps in the flow; 5,393 um2)
   * - tile sign-off (run 24), beside the top's layout
     - 07:24 to 07:44
     - SIGNOFF OPEN, 27 passed, open ``ir`` (3.03% VDD at ``clkbuf_0__07709_`` (4.8, 64.0), 2.78%
       VSS at ``clkbuf_0__07720_`` (4.7, 90.7), at ``u_tile_5``'s alignment); setup +40.6 ps,
       hold +0.9 ps (FF, ``pay_in[70]``); power 31.34 mW; mutants 30 of 30 and 20 of 20;
       ``record`` 19 of 19
   * - top, synthesis to GDS
     - 07:24 to 07:35
     - the DEF byte for byte that of R38 (setup +9.7 ps, hold +9.0 ps in the flow; 16,300 hold
       buffers)
   * - top sign-off (run 25)
     - 07:44 to 08:04
     - SIGNOFF OPEN, 28 passed, open ``ir`` (0.70% VDD at ``clkbuf_leaf_13_clk`` (14.9, 76.4),
       0.70% VSS at ``clkbuf_leaf_20_clk`` (27.1, 126.9)) and ``levels``; setup +29.1 ps (SS,
       ``tm_valid`` into ``u_head.write_pointer[1]``), hold +8.1 ps (FF, a scan input of the head's
       skids), 42 of 42 slack items; worst slew 0.238 ns; crossings 9 of 9; mutants 29 of 30 and 19
       of 20; power 277.05 mW; ``record`` 20 of 20 against the figures that run 23 wrote
   * - the tile's IR at the eight bump alignments
     - 08:04 to 08:34
     - 2.28% to 3.03% on VDD and 2.00% to 2.98% on VSS, worst ``u_tile_5`` on VDD and
       ``u_tile_0`` on VSS, each copy as in release 1.1
   * - the project's scripts, three at a time, then scan shift and the four-state reset check
     - 08:34 to 08:45
     - flat timing passes in both modes at both corners: func SS +26.5 / +18.8 ps, FF +183.4 /
       +5.1 ps; shift SS +917.5 / +18.8 ps, FF +1112.1 / +5.1 ps (setup / hold); over the tile
       boundaries setup +54.7 ps (SS) and hold +19.9 ps (FF); skew 29.9 ps in a tile and 47.9 ps
       across the hierarchy, port registers within 20.2 ps of the mean flat (none past the 30 ps
       aim); SLVT 0% at both levels; ``ir_sum`` fails as listed (3.73% VDD on ``u_tile_5``, 3.67%
       VSS on ``u_tile_0``); IR maps drawn, the same as committed; scan shift passes 20 tile
       chains (7,608 scan flops) and 175 top chains (65,911 in all); the reset check passes at
       both levels
   * - ``make handoff``
     - 08:45 to 08:46
     - GDS, LEF, netlists, Liberty, SPEF and SDC of both levels
   * - ``make handoff-check``
     - 08:46 to 08:50
     - every level, mode and corner agrees with sign-off; tile setup 37.7 ps against 40.6 ps,
       hold 2.0 ps against 0.9 ps; top setup 22.0 ps against 29.1 ps, hold 9.0 ps against 8.1 ps

``make signoff`` failed as expected, on ``ir_sum`` alone, which its row in ``signoff/pending``
lists. CI passed 24 of 24 in 741 s.

The layouts are those of runs 22 and 23, and every figure of runs 24 and 25 equals theirs. Against
release 1.1 the tile is unchanged, and the top differs as the table in *Register port across short
reset pulses* gives: setup +29.1 ps against +12.3 ps, hold +8.1 ps against +8.2 ps, 16,300 hold
buffers against 11,519, and its IR drop 0.70% on VDD and 0.70% on VSS against 0.62% and 0.69%. The
report excerpts are ``runs/excerpts/phv_tile_signoff_24.txt``, ``phv_top_signoff_25.txt`` and
``handoff_check_release_1_2.txt``; the scripts printed the lines of ``flat_timing_skew_run23.txt``
and ``ir_sum_run23.txt`` again.
