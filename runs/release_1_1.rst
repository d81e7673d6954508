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
