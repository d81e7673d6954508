==================
Timing constraints
==================

Each level has one constraints file, ``constraints/phv_tile.sdc`` for the
tile and ``constraints/phv_top.sdc`` for the top, in ps and fF. A file serves
every mode through the Tcl variable ``mode``, which it takes from the
environment variable ``SIGNOFF_MODE`` when sign-off sets it, else from
``PHV_MODE``, and otherwise sets to ``flow``. The constraints name only
ports and clocks, so they read the same on the synthesized, placed and
routed netlists.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``reg_clk`` (top)
     - Used by
   * - ``func``
     - held at 0
     - 740.7 ps
     - 5,000 ps
     - sign-off, normal operation
   * - ``shift``
     - held at 1
     - 10,000 ps
     - 10,000 ps
     - sign-off, scan shift at 100 MHz
   * - ``flow``
     - free
     - 740.7 ps
     - 5,000 ps
     - synthesis and layout

In the flow we leave ``scan_en`` free, so that placement and the repair
steps time the shift paths as well as the functional ones and fix hold on
both. Sign-off then holds ``scan_en`` in each of its two modes.

Every clock has 22 ps of setup and 8 ps of hold uncertainty in every mode.
Cell and net delays are derated by 5% both ways (0.95 early, 1.05 late), on
clock and data paths alike. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF, at both levels. The
tile's timing views are written with ``PHV_NO_DRIVERS=1``, which leaves the
driving cells out. Otherwise the timing model counts the clock port's driver
into every arc, and the top would read hold from the tile about 25 ps
better than flat timing does.

Port budgets are counted from the mean clock arrival at the level's
registers. The files get this reference from ``at_mean_arrival`` in the
sign-off package's ``sdc.tcl``. Before the clock tree is built it gives a
plain ``-clock``, and afterwards it adds the register nearest the mean as
``-reference_pin``, so the layout flow must read the constraints again once
``::clock_tree_built`` is 1. Until then, output paths look about one tree
depth tighter than sign-off will see them, and input paths as much looser.
All minimum delays are 0 in sign-off and hand-off.

In the flow alone, the head's inputs (``par_valid``, ``par_phv``, ``tm_valid`` and ``tm_phv``)
have a minimum input delay of -5 ps, so that hold repair pads them against data 5 ps earlier than
the budget allows. The flow takes as reference the register nearest the mean at both corners at
once, sign-off the one nearest the mean at the corner it times, and flat timing the mean of all
registers, the tiles' included. On the head's inputs these lay about 6 ps apart at FF, which used
up the flow's 6 ps hold margin: at commit ``75c331e`` sign-off read +0.1 ps there and flat timing
-0.3 ps in the shift mode. This is a margin of the flow and no exception; no sign-off mode reads it.


Top budgets
===========

These are the specification's budgets, written out in ps and rounded up to
0.1 ps. Functional ports keep the same values in shift mode, where the long
period only makes them easier.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 15 15

   * - Ports
     - Clock
     - Share
     - ``func``, ``flow`` (ps)
     - ``shift`` (ps)
   * - ``par_valid``, ``par_phv``, ``tm_valid``, ``tm_phv`` (in);
       ``par_ready``, ``tm_ready``, ``dep_*`` (out)
     - ``clk``
     - 45%
     - 333.4
     - 333.4
   * - ``pay_in`` (in), ``pay_out`` (out)
     - ``clk``
     - 35%
     - 259.3
     - 259.3
   * - ``opd_valid``, ``opd_thread``, ``opd_data`` (out)
     - ``clk``
     - 40%
     - 296.3
     - 296.3
   * - ``res_data`` (in), ``byp_sel`` (out)
     - ``clk``
     - 50%
     - 370.4
     - 370.4
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in);
       ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 2 ns
     - 2,000
     - 2,000
   * - ``scan_en``, ``scan_in[173:0]`` (in), ``scan_out[173:0]`` (out)
     - ``clk``
     - 10%
     - 74.1
     - 5,000
   * - ``scan_in[174]`` (in), ``scan_out[174]`` (out)
     - ``reg_clk``
     - 10%
     - 500
     - 5,000
   * - ``rst_n``
     - ``clk``
     - bound
     - 0, at most 1,400
     - 0, at most 1,400
   * - ``reg_rst_n``
     - ``reg_clk``
     - bound
     - 0, at most 1,400
     - 0, at most 1,400

The highest scan bit carries the top's chain on ``reg_clk``, so the file
finds it as the last bit of ``scan_in`` and constrains it against that
clock.


Tile budgets
============

A tile pin either faces a top port, or faces a register of the top or of
the next tile. The tile's budget is the time that the top's side of the path
may take, so we add to the top's budget what the top-level wire between the
tile pin and the port takes. For the wire we plan with about 0.5 ps/um at
SS. A chain of ``BUFx12f_ASAP7_75t_L`` on M7 every 100 to 200 um gives
0.38 to 0.40 ps/um, and the rest is left for M5 and detours.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Top-level wire
     - Allowance
     - Basis
   * - across the 6 um channel between two tiles
     - 20 ps
     - wire and at most one buffer
   * - to a top port beside the tile (20 um of south margin, at least 6 um
       of north margin)
     - 50 ps
     - the port buffer (a ``BUFx2_ASAP7_75t_L`` into 4 fF takes 38 ps) and
       a short wire
   * - ``scan_en`` from its port below the head to tile 7 (about 640 um)
     - 370 ps
     - 320 ps of buffered wire and the port buffer

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Tile pins
     - Budget (ps)
     - Derivation
   * - ``phv_in_*``, ``pay_in`` (in); ``phv_out_*``, ``pay_out`` (out)
     - 380.4
     - (740.7 + 20) / 2
   * - ``opd_valid``, ``opd_thread``, ``opd_data`` (out)
     - 346.3
     - 296.3 + 50
   * - ``res_data`` (in), ``byp_sel`` (out)
     - 420.4
     - 370.4 + 50
   * - ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in);
       ``cfg_rdata`` (out)
     - 518.5
     - 70% of the period
   * - ``rst_n`` (in)
     - 370.4
     - 50% of the period
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 124.1, in shift 5,050
     - 74.1 + 50, in shift 5,000 + 50
   * - ``scan_en`` (in)
     - 444.1
     - 74.1 + 370, timed in the flow only

The PHV and the payload go from a register in one tile to a register in the
next within one cycle. The channel takes 20 ps of it, and we split the rest
evenly, so each tile keeps (740.7 - 20) / 2 = 360.4 ps for its own part and
sees the other 380.4 ps as its budget. The ends of the row fit inside the
same figure. For example, ``pay_in`` reaches tile 0 from a top port with
259.3 ps outside and about 40 um of head region (some 60 ps with the port
buffer), which is 319 ps against the tile's 380.4. The head register drives
tile 0's west pins across the same 40 um.

The configuration bus has one register stage beside each tile, and that
stage also feeds the next stage a tile pitch (about 80 um) away, with the
tile decode on ``cfg_valid``. The tile registers the bus at its pins, so it
needs little more than the pin-to-flop wire and a setup time. We give the
top 70% of the period and leave the tile 200 ps after uncertainty. The read
data leaves the tile from a register and is ORed into the next stage on the
way back, so ``cfg_rdata`` is split the same way.

The tile's reset comes from a copy of the core reset in a register beside
the tile. We split that cycle in half, because in the tile the reset fans
out to about 400 control flops and to the map clock gates, which needs a
buffer tree.


Scan shift budgets
==================

The tester drives ``scan_in`` and samples ``scan_out`` at 100 MHz. The top
gives half of the 10 ns shift period to the outside in each direction
(5,000 ps), which covers the tester's skew and the chip-level route from
the test pins. Inside the top, the first and last path of a chain is a wire
from the south edge to one flop, well under 1 ns, so the other half is
ample. Tile *k*'s chain bits have their top ports right below the tile, so
the tile adds the 50 ps allowance.

In ``func`` and ``flow`` the scan ports carry no data, but ``scan_out`` is
driven by the last flop of its chain, which is a functional register, and
the flow times shift paths at the core period. These ports get 10% of their
clock's period outside the top, which leaves the top's wire and the tile
most of the cycle.


Exceptions
==========

Every exception is in the top's file, except the case analysis, which both
files have. No path is cut for setup without a bound, and there are no clock
groups.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - The scan multiplexers and the clock gates' test enables stay in
       capture, so shift paths are not timed.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - The scan multiplexers select the chains, so only shift paths are
       timed.
   * - ``set_max_delay 1400 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``clk`` to ``reg_clk`` and back
     - all
     - The clocks are asynchronous. Every crossing is a register pair
       through a ``phv_sync``, or held data that a synchronized flag
       qualifies, so the paths are bounded instead of timed.
   * - ``set_max_delay 1400 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and from ``reg_rst_n``
     - all
     - Both resets are asserted asynchronously and reach only their
       ``phv_reset_sync`` flops (``reg_rst_n`` has one on each clock).

The bound of 1.4 ns is under two core periods (1,481.4 ps), so held data
settles before the flag that qualifies it has passed the two synchronizer
flops. *nantokite-phv specification*, section "Clock-domain crossings",
works through both directions.

In the flow ``scan_en`` has only a ``clk`` input delay, and it also reaches
the clock gate and the scan flops on ``reg_clk``. Those paths then fall
under the bound from ``clk`` to ``reg_clk``, which is the loosest sensible
limit for a signal that is static in both sign-off modes.
