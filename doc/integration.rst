===============================
nantokite-phv integration notes
===============================

``phv_top`` goes to the chip as one hard block. It holds eight copies of the
hardened tile ``phv_tile`` in a row, ``u_tile_0`` at the west, with the head
and the register port in the top's own logic at the west end and the tail at
the east end. The die is 786.40 by 142.29 um. Signals route on M1 to M7 and
leave at all four edges, M8 and M9 carry power only, and the supply enters
only through bumps that land on the block's own M9. All targets are at the
slow corner (SS, 0.63 V, 100 C).

How the block works is described in *nantokite-phv specification*, and what
is seen at its ports and registers in *nantokite-phv interface*. These notes
collect what the chip needs in order to connect, time, power and test it.


Ports
=====

The ports are grouped below by the unit on the other side. A budget is the
input or output delay outside the block, counted from the mean arrival of
the port's clock at the block's registers, and every minimum delay is 0.
Functional ports keep their ``func`` budgets in the ``shift`` mode. Every
input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 4 fF. The percentages are those of the specification, written
out in ps and rounded up to 0.1 ps. Each port, with its width and place, is
listed in *nantokite-phv interface*, section "Ports".

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 17 26

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Edge and layer
   * - Parser
     - ``par_valid``, ``par_phv[639:0]`` in, ``par_ready`` out
     - ``clk``
     - 45%, 333.4 ps
     - north, above the head, M5 and M7 alternating
   * - Traffic manager
     - ``tm_valid``, ``tm_phv[639:0]`` in, ``tm_ready`` out
     - ``clk``
     - 45%, 333.4 ps
     - south, below the head, M5 and M7
   * - Ingress deparser
     - ``dep_ing_valid``, ``dep_ing_phv[639:0]`` out
     - ``clk``
     - 45%, 333.4 ps
     - north, above the tail, M5 and M7
   * - Egress deparser
     - ``dep_egr_valid``, ``dep_egr_phv[639:0]`` out
     - ``clk``
     - 45%, 333.4 ps
     - south, below the tail, M5 and M7
   * - Payload bus
     - ``pay_in[639:0]`` in, ``pay_out[639:0]`` out
     - ``clk``
     - 35%, 259.3 ps
     - west at tile 0's payload pins, east at tile 7's, M6 and M4
   * - Match units
     - ``opd_valid[7:0]``, ``opd_thread[7:0]``, ``opd_data[4607:0]`` out
     - ``clk``
     - 40%, 296.3 ps
     - north, above each tile, M5
   * - Action units
     - ``res_data[2303:0]`` in, ``byp_sel[15:0]`` out
     - ``clk``
     - 50%, 370.4 ps
     - south, below each tile, M5
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
       in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1, M7
   * - Clocks
     - ``clk``, ``reg_clk`` in
     -
     -
     - south, ``clk`` at the middle of the die, ``reg_clk`` below tiles 0
       and 1, M7
   * - Resets
     - ``rst_n``, ``reg_rst_n`` in
     - asynchronous
     - 1.4 ns at most to the synchronizers
     - south, below tiles 0 and 1, M7
   * - Test
     - ``scan_en``, ``scan_in[174:0]`` in, ``scan_out[174:0]`` out
     - ``clk``, bit 174 ``reg_clk``
     - 5 ns in ``shift``, 74.1 ps in ``func`` (bit 174 500 ps)
     - south, tile chains below their tile on M5, the top's own chains
       along the edge and ``scan_en`` below tiles 0 and 1 on M7

Tile *k* owns ``opd_valid[k]``, ``opd_thread[k]``, ``opd_data`` bits
576\ *k* to 576\ *k*\ +575, ``res_data`` bits 288\ *k* to 288\ *k*\ +287,
``byp_sel[2k+1:2k]`` and scan bits 20\ *k* to 20\ *k*\ +19, and their pins
face that tile's own pins. The match and action units of stage *k* therefore
sit above and below tile *k*. The deparsers cannot stall the block, and each
action unit must return its results three cycles after it receives the
operands (*nantokite-phv interface*, section "Latencies").


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 17 12 27 32

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the port registers, SS
     - Skew over the hierarchy
   * - ``clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - 456.5 ps
     - 40.5 ps over 65,828 registers
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - 157.5 ps
     - 4.5 ps over 89 registers

The two clocks are asynchronous in both modes, and each has 22 ps of setup
and 8 ps of hold uncertainty. Every crossing between them lies inside the
register port and its reset synchronizers and is bounded at 1.4 ns there,
so the chip needs no phase relation between them. The register port needs
``clk`` at least twice as fast as ``reg_clk``. The arrivals are the
derated midpoints that the project's skew script (``make skew``) found on
the outputs of tile sign-off run 30 and top sign-off run 38. They are the
block's insertion delays, which the chip's clock tree balances against, and
the hand-off constraints below hold them as numbers for each corner.


Resets
======

``rst_n`` resets the core domain on ``clk`` and ``reg_rst_n`` the register
port, on ``reg_clk`` and in its handshake flags on ``clk``. Both are active
low. They can be asserted and released at any time, because each passes
through a synchronizer that asserts at once, and any pulse resets its whole
domain. The two are independent and can be asserted and released in any
order. Both clocks must run while a reset is asserted, and ``clk`` also for
six ``reg_clk`` cycles after ``reg_rst_n`` rises, because every flop after the
synchronizers resets on a clock edge and the handshake flags must see the
``reg_clk`` side leave its reset. After that either clock may stop while no
register access is in flight. At power-up both resets are
asserted together. Data outputs have no reset and are unknown until their
first load.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset alone
     - Effect
     - First access after it
   * - ``rst_n``
     - Empties every slot, drops every valid and both readies, returns the
       maps to their reset values and empties the dependency history. Data
       outputs hold and the payload keeps moving. A register access that
       overlaps it is acknowledged once, and no write is repeated.
     - ``par_ready`` and ``tm_ready`` rise 13 ``clk`` edges after ``rst_n``
       rises (14 when it rises within a setup window), and the first slot
       is ingress. A register request raised during the reset or right
       after it is carried out once the core domain is out of reset.
   * - ``reg_rst_n``
     - Drops ``reg_ack``, ``reg_rdata`` and the captured request. An access
       already issued to the tiles is finished without an acknowledge, and
       one not yet issued is dropped. PHV traffic and the maps are not
       affected.
     - A ``reg_req`` that is 1 after the release, whether raised then or
       held through the reset, is captured by the eighth ``reg_clk`` edge
       and carried out as a new access.

The cycle-by-cycle behaviour is in *nantokite-phv interface*, sections "Core
reset", "Register port reset" and "Both resets".


Registers
=========

The register map, with the access and reset value of every field, is in
*nantokite-phv interface*, section "Register map", and the four-phase
handshake in section "Handshake". The top has one read-only register (INFO
at address 0), and tile *k* has its registers from (*k* + 1) x 0x1000
upward, the source map, result map and index source of both threads.
After a core reset every tile passes PHVs unchanged, so software programs
the maps before traffic starts, and it changes a thread's maps only while
that thread is idle (*nantokite-phv interface*, section "Map writes during
traffic").


Power
=====

Bumps
-----

Supply enters only through bumps on a 50 um pitch over the whole die, the
first at 25 um from the die's south-west corner in both directions. VDD
stands where the column and row numbers add to an even number and VSS
elsewhere. On the present die that gives 16 columns and 3 rows, 24 bumps of
each rail. Each bump lands on a 20 um square of M9 of its own net, and the
chip places the block so that its bump array falls on these squares.

Grid
----

A tile's supply pins are its M6 straps, which cross its core from west to
east in pairs of VDD and VSS. Under each of the three bump rows they form a
trunk, a 19 um band of closely spaced pairs, and between the bands the pairs
are 5.4 um apart. Below them the tile has M5 straps from south to north and
M1 and M2 rails along the rows, joined by vias at every crossing. Its signal
pins on M5 and M6 keep off the straps. The bands sit at 4.84, 54.84 and
104.84 um from the tile's south edge, which is where the bump rows fall when
the tile row starts 20.16 um above the top's south edge.

The top's own cells in the head, the tail and the margins have the same
rails and M6 straps, with its M6 straps in line with the tiles', so
that a pin placed clear of one is clear of the other. Their M5 pairs stand
at half the tile's pitch, so that no cell lies more than about 1.35 um
along its rails from a riser. M7 straps run from
south to north over the whole die, with two more sets between them over the
tile row, a pair every 1.44 um there, and are joined by vias to every tile M6 strap that they
cross. These vias use a cut pitch of 0.34 by 0.08 um,
because the default pitch breaks the via spacing rule. M8 straps run from
west to east over the whole die, and M9 straps from south to north. An M9
strap stops 1 um short of every bump square of the other net, so that each
bump lands on straps of its own net only. The
channels between tiles hold no rows and no straps.

The grid is built by ``flow/tile_pdn.tcl`` and ``flow/top_pdn.tcl``. They
set the rails themselves and take the strap figures from
``flow/tile_settings.tcl`` and ``flow/top_settings.tcl``. The documents give
these figures in this table alone. Every strap is a pair, VDD then VSS, with
the spacing between the two.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 14 14 14

   * - Level
     - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - both
     - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - tile
     - M5
     - south to north
     - 0.6
     - 0.1
     - 5.4
   * - tile
     - M6
     - trunks under the bump rows, the supply pins
     - 0.544
     - 0.1
     - 1.6
   * - tile
     - M6
     - west to east between the trunks, the supply pins
     - 0.544
     - 0.1
     - 5.4
   * - top
     - M5
     - south to north, own cells
     - 0.504
     - 0.1
     - 2.7
   * - top
     - M6
     - west to east, own cells
     - 0.544
     - 0.1
     - 5.4
   * - top
     - M7
     - south to north, joined to the tiles' M6; two more sets over the tile
       row, shifted by 1.44 and 2.88 um
     - 0.544
     - 0.128
     - 4.32
   * - top
     - M8
     - west to east
     - 2.0
     - 1.0
     - 6.0
   * - top
     - M9
     - south to north, cut 1 um short of the other net's bump squares
     - 2.0
     - 1.0
     - 6.0

IR drop
-------

The limit is a static drop of 3% per rail at 1.25 times the power of the
virus run. Sign-off measures at the virus power itself, so the budget there
is 2.4%, and the specification splits it into 1.8% for the tile and 0.6% for
the top (*nantokite-phv specification*, section "Power grid and IR drop").

Each level is analysed with ideal supplies. A tile is fed at the bump
positions above it, at points 2 um apart along each of its M6 straps inside
every bump square of the strap's net that lies over the copy. This assumes
that the top's M7 to M9 bring each bump's voltage straight down onto the
tile, and the drop on that path belongs to the top's share. Because the tile
pitch is no multiple of the bump pitch, the eight copies sit differently
under the bump columns. Every alignment was run, and the tile's
configuration uses the worst on VDD, ``u_tile_5``'s. The top is fed at
points 2 um apart along its M9 straps inside the bump squares, and it counts
each tile at the power of the tile's own sign-off run on the same GDS.

The virus run draws 31.34 mW per tile (tile sign-off runs 24 and 30) and
277.71 mW in all (top sign-off run 38), which leaves 27.0 mW in the top's own
cells.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 10 40

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - tile, fed as ``u_tile_5``
     - 3.03% (19.1 mV)
     - 2.78% (17.5 mV)
     - 1.8%
     - tile sign-off run 24 (release 1.2)
   * - tile, worst of the eight alignments
     - 3.03% (``u_tile_5``)
     - 2.98% (``u_tile_0``)
     - 1.8%
     - one ``--only power,ir`` run per copy on the tile of run 24
   * - top
     - 0.59%
     - 0.61%
     - 0.6%
     - top sign-off run 38
   * - sum
     - 3.62%
     - 3.59%
     - 2.4%
     - the worst alignment of each rail with the top's drop

The drop of each alignment, and each alignment's sum with the top's drop at
the virus power and at 1.25 times it, are in the run record "IR drop over the
eight bump alignments". The worst sums at 1.25 times the virus power are
4.52% on VDD and 4.48% on VSS, against 3%. The tile misses its share on both
rails and the top on VSS (see
"Open items"). Per-rail maps of the virus run are in ``doc/images``
(``ir_phv_tile_VDD.png`` and the like), drawn from tile sign-off run 24 and
top sign-off run 38.


Scan
====

Every flop is on a scan chain except the six flops of the three reset
synchronizers. The scan flops are SDFH cells, which have only an inverted
output, so the data inverts at each flop, and a chain with an odd number of
flops shows its ``scan_in`` inverted at ``scan_out``. Each chain holds flops
of one clock and the block joins no chains, so there are no lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 12 30

   * - Chains
     - Scan bits
     - Flops each
     - Clock
     - At ``scan_out``
   * - tile *k*, chains 0 to 18
     - 20\ *k* to 20\ *k*\ +18
     - 381
     - ``clk``
     - inverted
   * - tile *k*, chain 19
     - 20\ *k*\ +19
     - 369
     - ``clk``
     - inverted
   * - top, 13 chains
     - 160 to 172
     - 355
     - ``clk``
     - inverted
   * - top
     - 173
     - 345
     - ``clk``
     - inverted
   * - top, register port
     - 174
     - 87
     - ``reg_clk``
     - inverted

That is 175 chains and 65,911 scan flops, and the longest chain holds 381
against the specification's 400. In the ``shift`` mode ``scan_en`` is 1,
which selects the chains and opens every clock gate, and both clocks run at
10 ns (100 MHz). They can come from one tester clock, since no chain mixes
them. Outside the block the tester and the chip's route get 5 ns of each
period in each direction. Shifting does not depend on the resets, and the
shift check holds both asserted. The project's shift simulation
(``make check-scan``) passed every chain of the routed netlists of both
levels in the release-1.2 release run, 7,608 scan flops in the tile and
65,911 in all.


Views and corners
=================

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
databases of both levels. *LEVEL* below is ``phv_tile`` or ``phv_top``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - *LEVEL*\ ``.gds``
     - layout, the top's with the tile and the kit's cells merged in
   * - *LEVEL*\ ``.lef``
     - abstract. The tile's supply pins are its M6 straps. The top's are its
       whole grid, whose M9 straps inside the bump squares take the bumps.
   * - *LEVEL*\ ``.v``
     - routed netlist after the ECO stage, with the scan chains stitched,
       the top's instantiating the tile eight times
   * - *LEVEL*\ ``_``\ *CORNER*\ ``.lib``
     - timing model for SS, TT and FF, each written in a session of its
       own, the top's over the tile's model of the same corner
   * - *LEVEL*\ ``_``\ *CORNER*\ ``.spef``
     - parasitics, the same for every corner because ASAP7 has one set of
       extraction rules
   * - *LEVEL*\ ``_``\ *MODE*\ ``_``\ *CORNER*\ ``.sdc``
     - constraints for ``func`` and ``shift`` at each corner, with the port
       delays counted from the clock's own edge. The clock arrival at the
       register nearest the mean, at that corner, is written as a number,
       added to each input delay and taken off each output delay.
   * - ``sources.sha256``
     - checksums of the layouts and tile views the hand-off was made from

The corners are those of the kit's LVT libraries, the only cells used:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Corner
     - Voltage
     - Temperature
     - Checked at sign-off
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold in both modes, power and IR drop
   * - TT
     - 0.70 V
     - 25 C
     - none, views only
   * - FF
     - 0.77 V
     - 0 C
     - setup and hold in both modes

Sign-off times both modes with extracted parasitics, a 5% derate on cell and
net delays both ways and the uncertainties above. Chip timing can read
``phv_top.v`` with ``phv_tile.v`` and both SPEF files, as the project's flat
timing check does, or ``phv_top`` through its Liberty. The source
constraints and their exceptions are explained in *Timing constraints*.

Note that in OpenSTA, with the kit's stock Liberty, an ICG cell whose test
enable is held at 1 passes no rising clock edge. In the ``shift`` mode every
register behind a clock gate is then left untimed. Flat timing of the
netlists in that mode should hold the gates' test enables at 0 instead,
as ``make handoff-check`` does. The clock's path through the gate is the
same either way, so the registers are timed as sign-off times them.

``make handoff-check`` loads the hand-off files in a fresh timer session for
each mode and corner and compares the worst setup and hold slack with the
sign-off report of the same layout, within 10 ps. On the layouts of tile
sign-off run 30 and top sign-off run 38 every session passed. The tile's
worst setup read 37.7 ps against sign-off's 40.6 ps and its worst hold
2.0 ps against 0.9 ps, and the top's 21.3 ps against 24.2 ps and 9.0 ps
against 5.4 ps.


Open items
==========

The block is not signed off. The tile's sign-off (runs 24 and 30) passes
every check but the static IR drop. The top's sign-off (run 38) is open on
its IR drop on VSS and on the levels check (see *M9 over the whole top*,
section "Denser M5 in the head and more M7 over the tiles", in the run
records).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - Cause
   * - tile IR drop
     - 3.03% on VDD (``u_tile_5``), 2.98% on VSS (``u_tile_0``) against 1.8%
     - Both peaks sit on the west edge at mid-height, at the root buffer of
       a gated clock of the PHV input register, which loads random data
       every cycle in the virus run. The current reaches the nearest feed
       over the 0.6 um M5 risers and M6.
   * - top IR drop
     - 0.61% on VSS against 0.6% (0.59% on VDD passes)
     - The peak lies over ``u_tile_3`` at mid-height, 26 um east of the VSS
       bump at (325, 75), where the tiles' current comes down from M9 and
       M8 over three sets of M7 pairs to the tiles' M6 pins; M7, M8 and M9
       hold as much supply metal there as their widest straps allow.
   * - IR sum
     - 3.62% on VDD, 3.59% on VSS against 2.4%
     - The tile misses its share on both rails, the top on VSS.
   * - levels check of the top
     - open
     - The tile's own sign-off is open on its IR drop.
