===========================
nantokite-phv specification
===========================

nantokite-phv carries the packet header vector (PHV) of one folded
match-action pipeline through its eight physical stages. Each stage is a
hardened tile (``phv_tile``), and the tile is placed eight times in a row as
``u_tile_0`` to ``u_tile_7`` from west to east. The top level (``phv_top``)
adds the head (``u_head``), which merges ingress PHVs from the parser and
egress PHVs from the traffic manager, the tail (``u_tail``), which hands them
to the two deparsers, and the register port (``u_regport``). The match and
action units of each stage are neighbours and not part of the block. The kit
is ASAP7, there are no SRAMs, and the tile is the only macro.

A PHV is 20 containers of 32 bits (640 bits), with container *i* in bits
``[32*i+31:32*i]``. Thread 0 is ingress and thread 1 is egress. Every stage
serves the two threads on alternate cycles, so one PHV enters per cycle and
each thread gets 675 million PHVs per second at 1.35 GHz.

The ports, the register map and the outcome of requests that meet on one
resource are specified in *nantokite-phv interface*. This document covers
how the design works and how it is built.


Function
========

Head
----

The parser and the traffic manager each have a valid/ready handshake into a
two-entry skid buffer. The ready is a register, and it is high in a cycle
when that skid holds fewer than two entries, so a transfer cannot
overflow it. A slot flag toggles every cycle from reset, starting with
ingress. At each clock edge the head register loads the oldest entry of the
slot flag's thread. If that skid is empty it loads an idle slot instead,
which carries the thread tag with valid low and leaves the data bits as they
were. The head register drives tile 0's west pins directly.

Each slot belongs to one thread. When the egress skid is empty and two
ingress PHVs are waiting, the egress slot still goes out idle, so each thread
is limited to every second cycle.

A PHV accepted at edge *T* into an empty skid enters the head register at
*T+1* or *T+2*, depending on the slot, and reaches its deparser 57 cycles
later (7 cycles per tile and one for the tail).

Tile pipeline
-------------

Inside a tile a slot moves through seven PHV registers. Cycle c0 is the cycle
in which the slot stands at the tile's west pins, and "at c\ *n*" means the
output of the register that was loaded at the end of c\ *n-1*.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Registers
     - What happens
   * - c0
     - (upstream)
     - The slot stands at the west pins. The crossbar select and the index
       source are decoded from the map of its thread.
   * - c1
     - ``in``
     - PHV, valid and thread are captured. The crossbar and the index compare
       work from ``in``.
   * - c2
     - ``opd``, ``byp``, PHV copy
     - Operand columns leave on the north pins and the bypass select on the
       south pins.
   * - c3, c4
     - PHV copies
     - The slot waits while the match and action units work.
   * - c5
     - PHV copy
     - The action unit drives the slot's result columns onto ``res_data``.
       The result map is decoded.
   * - c6
     - ``res``, PHV copy
     - Results are captured. The merge works from ``res`` and the copy.
   * - c7
     - ``out``
     - The merged PHV stands at the east pins, which is c0 of the next tile.

Operands leave two cycles after the PHV arrives, and the merged PHV leaves
two cycles after its results arrive, so both tile latencies are within the
three cycles allowed. The results return three cycles after their operands
leave. Valid and thread flags move every cycle and reset to 0. The PHV data,
``opd`` and ``res`` are loaded only for a valid slot.

Operand crossbar
----------------

Operand column *j* is the container that the source map of the slot's thread
names for column *j*, taken from ``in``. A source value of 20 to 31 gives a
column of zeros. Each column is a 20-to-1 multiplexer of 32 bits with a
one-hot select. Because the thread is already at the west pins in c0, we
decode the selects there and register them beside ``in``. The multiplexers
then see only registered inputs, and the crossbar is a single cycle from
``in`` to ``opd``.

At 16 columns this is 512 multiplexers of 20 inputs, and under the power
virus their selects change every cycle. The crossbar is both the congestion
peak and the power-density peak of the tile, which drives the floorplan and
the power grid below.

Dependency checker
------------------

The action unit holds stateful registers, and two slots of one thread can
touch the same register while the first one's result is still on its way
back. The checker tells the action unit when that happens.

At c0 the tile registers the index source and enable of the slot's thread.
At c1 the index is the low 16 bits of that container of ``in`` (a container
number of 20 or more gives index 0). The slot has a stateful access when it
is valid and its thread's index enable is set. Each thread keeps a history of
its previous two slots, youngest first, each entry holding an access
flag and an index. The history of a thread shifts on each slot of that
thread, idle ones included, and an idle slot or one without an access enters
as empty. The 2-bit ``byp_sel`` leaves at c2 with the operands:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``byp_sel``
     - Meaning
   * - ``01``
     - The previous slot of the same thread accessed the same index.
   * - ``10``
     - Not ``01``, and the slot before that accessed the same index.
   * - ``00``
     - No match, an idle slot, or a slot without an access.

Two slots back is enough. When a slot's operands leave at c2, the previous
slot of its thread is at c4 and the one before at c6, and neither has had its
result merged. Three slots back, the result has already left.

As an example, let thread 0 take its index from container 3 with the enable
set, and let thread 1 have no stateful access. Slots at c1 alternate between
the threads, so thread 0 is at c1 in even cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 30 12

   * - Cycle
     - Thread 0 slot
     - Index
     - History (previous, before)
     - ``byp_sel``
   * - 0
     - valid
     - 0x0042
     - empty, empty
     - ``00``
   * - 2
     - valid
     - 0x0007
     - 0x0042, empty
     - ``00``
   * - 4
     - valid
     - 0x0042
     - 0x0007, 0x0042
     - ``10``
   * - 6
     - valid
     - 0x0042
     - 0x0042, 0x0007
     - ``01``
   * - 8
     - idle
     -
     - 0x0042, 0x0042
     - ``00``
   * - 10
     - valid
     - 0x0042
     - empty, 0x0042
     - ``10``

The select appears on the south pins one cycle after the row's cycle. The
thread 1 slots in the odd cycles leave thread 0's history alone, and an
egress PHV with index 0x0042 would not match it. Note in cycle 10 that the
idle slot in cycle 8 still takes a place in the history.

Writeback merge
---------------

There are half as many result columns as operand columns (*R* =
``NUM_COLUMNS/2``). Result column *m* is ``res_data[32*m+31:32*m]``. For each
container the result map of the slot's thread holds an enable and a 4-bit
column number. Container *i* of ``out`` is result column *m* when the enable
is set and *m* < *R*, and otherwise the container of the PHV copy. The map is
decoded in c5 with the thread of the slot then at c5, and the decode is
registered into c6. The merge is then a column select and a 2-to-1 choice
per container.

Payload bus
-----------

A neighbour's 640-bit payload bus crosses each tile from west to east
through two registers, at about a quarter and three quarters of the tile's
width. Each cycle then covers half a tile of wire, including the channel.
The payload has no valid, no reset and no clock gate, and the top adds no
register to it, so ``pay_out`` is ``pay_in`` delayed by 16 cycles. A core
reset does not disturb it.

Tail
----

The tail registers tile 7's output onto the ingress or egress deparser bus by
its thread. The two valid flags are loaded every cycle, so a PHV is offered
to its deparser for one cycle. The data registers of each bus load only for a
valid PHV of their thread. The deparsers have no back-pressure.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``,
which is asynchronous to ``clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and the port captures them
in ``reg_clk`` registers. The captured request crosses into ``clk`` through a
``phv_sync``. The captured address, write enable and data cross as held data,
and the core side registers them only once it sees the synchronized request.

The core side then carries out the access. ``reg_addr[15:12]`` selects the
target, 0 for the top's registers and 1 to 8 for tiles 0 to 7. A tile is
reached over a configuration bus (``cfg_*``) that runs along the south margin
from registers in the head region. Each tile has a separate ``cfg_valid``, and
the tiles share the other ``cfg_*`` inputs. A tile's ``cfg_rdata`` is zero
except in the cycle after a read, so the top ORs the eight buses together.
The read latency is fixed. The core side writes the read data into a
``clk`` register and then raises a done flag, which crosses back through a
``phv_sync``. On seeing it, the ``reg_clk`` side loads ``reg_rdata`` from
that register and raises ``reg_ack``. Each crossing is thus from a register
to a register, and each ``reg_*`` port meets a ``reg_clk`` register.

The handshake cycle by cycle and the register map are in *nantokite-phv
interface*, sections "Register port" and "Register map".


Thread maps
===========

Each tile holds, in flops and for each thread:

* a 5-bit source container for each operand column,
* a result map entry for each container (an enable and a 4-bit result
  column),
* the index source (a 5-bit container) and its enable.

That is 186 flops per thread at 16 columns. Reset gives each source 0,
each result entry disabled and no stateful access. A tile in reset state
passes PHVs unchanged and sends container 0 on all operand columns.

A map write takes effect from the next slot. A slot uses the source and
index maps as they stand in its c0 cycle and the result map as it stands in
its c5 cycle. A PHV already inside the tile when its thread's maps change can
therefore use the old source map and the new result map. Software changes a
thread's maps while that thread is idle. *nantokite-phv interface*, section
"Map writes during traffic", gives the exact window for the case where it
does not.

Register reads do not disturb traffic. The maps are written and read only
through the register port.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
     - Use
   * - ``func``
     - 0
     - 740.7 ps (1.35 GHz)
     - 5 ns (200 MHz), asynchronous to ``clk``
     - normal operation
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns
     - scan shift

Both clocks carry 22 ps of setup uncertainty and 8 ps of hold uncertainty in
both modes. The two clocks are asynchronous in both modes. All targets hold
at SS (0.63 V, 100 C), and hold is also checked at FF.


Clock gating
============

Idle slots do not clock the data registers. Each PHV register stage,
``opd`` and ``res`` has one ``phv_clock_gate`` per container or column,
enabled by the slot's valid. The map registers are gated by their write
enables, the head's skid entries by their load, and the tail's data
registers by their thread's valid. The test enable of each gate is
``scan_en``, so all gates are open in shift mode.

Two rules keep the gating safe. Valid flags are never gated, because a gated
valid would repeat a PHV on the following cycle. A clock gate in front of a
register that has a reset value is also enabled while reset is asserted,
because a synchronous reset only acts on a clock edge. Without it, the maps
would keep their power-up values until written, and a core reset in
mid-traffic would leave the programmed maps in place. The payload registers
run free.


Resets
======

Both reset inputs are active low and asserted asynchronously. ``rst_n``
passes through a ``phv_reset_sync`` on ``clk``. ``reg_rst_n`` passes through
one on ``reg_clk`` and through a second one on ``clk``, which resets the core
side's handshake flags. A ``phv_reset_sync`` asserts asynchronously and
releases on a clock edge.

Each synchronizer output then passes through two more plain flops before any
logic uses it, so that assertion is aligned to the clock as well as release.
Without them, ``rst_n`` falling just before an edge would change
``par_ready`` and ``tm_ready`` inside the setup window of the neighbours'
flops, the ``dep_*_valid`` flops would see their D input change at the edge,
and two flops of the register port could see the reset at different edges.
All other flops have a synchronous reset or none, and data registers have
none. The core reset reaches each tile through a registered copy placed near
it, which splits the fanout and keeps the tile's ``rst_n`` a plain
synchronous input.

No port accepts a transfer while the logic behind it is in reset. The head's
ready enable is taken one register ahead of the head's reset, so
``par_ready`` and ``tm_ready`` fall one cycle before the skids reset. On
release the ready enable rises only after the skids, the head register and
each tile's reset copy have left reset.

**Core reset alone.** ``rst_n`` empties all slots, drops all valids and
readies, empties the dependency history and returns the maps to their reset
values. Data registers keep their contents and the payload keeps moving. A
register access that has not been carried out when the core reset starts is
held and carried out once after it ends. A write already sent to a tile is
not repeated, since the tile's reset has cleared its map anyway, and a read
that was in flight is sent again. This works because the core side's
handshake flags are reset by ``reg_rst_n`` and not by ``rst_n``.

**Register port reset alone.** ``reg_rst_n`` drops ``reg_ack``,
``reg_rdata`` and the captured request. The core side finishes an access it
has already started and returns to idle without acknowledging it. PHV traffic
and the maps are not affected, apart from a write that the core side had
already started.

The timing of both resets at the ports is in *nantokite-phv interface*,
sections "Core reset" and "Register port reset".


Scan
====

Every flop is on a scan chain except the two flops of each reset
synchronizer. A chain holds at most 400 flops, all on one clock, so no
lockup latch is needed. Flops are swapped for SDFH cells by a database script
after the floorplan and stitched by location after global placement. SDFH
has only an inverted output, so the data inverts at each flop along a chain,
and the shift simulation expects a pattern inverted once per flop.

The top wires each tile's 20 chains to separate ``scan_in`` and ``scan_out``
bits (tile *k* uses bits 20\ *k* to 20\ *k*\ +19) and puts its 15 chains
on bits 160 to 174. The last of them, bit 174, is the ``reg_clk`` chain.

The tile's flop count at 16 columns is set by the PHV width:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - ``in``, five copies and ``out`` (7 x 642)
     - 4,494
   * - ``opd`` (512 data, valid, thread) and ``byp``
     - 516
   * - ``res`` (8 x 32)
     - 256
   * - payload (2 x 640)
     - 1,280
   * - maps (2 x 186)
     - 372
   * - dependency history (2 threads x 2 entries x 17)
     - 68
   * - configuration bus registers
     - 74
   * - subtotal
     - 7,060
   * - registered select decodes, at most
     - 500

The 20 chains hold 8,000 flops, so at most about 7,560 flops gives about 380
per chain. At 18 columns the count grows by about 180 and still fits.

The top's flops are mostly the skids (2 x 2 x 641 = 2,564), the head
register (642) and the tail (2 + 2 x 640 = 1,282), with about 200 more for
the configuration bus, the register port's core side and the reset copies.
That is about 4,700 flops on ``clk`` in 14 chains (about 340 each) and
fewer than 100 on ``reg_clk`` in one chain.


Floorplan
=========

Tile outline
------------

The tile's core is its final cell area over 0.60, with the west and east
edges 1.4 times the north and south edges. The final area includes the SDFH
swap, the taps, the clock tree and repair buffers but no fill. The floorplan
script takes it as 1.14 times the synthesized area until the first placement
gives the real figure.

With the first estimate of about 5,000 um2 of final area, the core is
5,000 / 0.60 = 8,333 um2. The width is the square root of 8,333 / 1.4, or
77.2 um, and the height 1.4 times that, or 108 um. We use 77 by 108 um, which
is 400 rows of 0.27 um. The tile routes on M1 to M6.

Tile pins
---------

.. list-table::
   :header-rows: 1
   :widths: 10 55 15 20

   * - Edge
     - Pins
     - Count at 16 columns
     - Layers
   * - west
     - ``phv_in_valid``, ``phv_in_thread``, ``phv_in_data`` in the band from
       0.50 to 0.97 of the height, ``pay_in`` from 0.04 to 0.46
     - 1,282
     - PHV on M4, payload alternating M6 and M4
   * - east
     - ``phv_out_*`` and ``pay_out`` at the heights and layers of the
       matching west pins
     - 1,282
     - as west
   * - north
     - ``opd_valid``, ``opd_thread``, ``opd_data``, column 0 at the west
     - 514
     - M5
   * - south
     - ``res_data`` in two groups under the columns, with ``clk`` at the
       middle and ``byp_sel``, ``cfg_*``, ``rst_n``, ``scan_en``,
       ``scan_in`` and ``scan_out`` in the 16 um around it
     - 375
     - M5

The west edge is the crowded one. On 108 um there are 2,250 M4 tracks
(0.048 um pitch) and about 1,687 M6 tracks (0.064 um pitch). The M6 straps
come in pairs of 0.288 um with 0.096 um between them every 5.4 um, which
blocks about 12% of M6. Per band:

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Band and layer
     - Pins
     - Free tracks
     - Tracks used
   * - PHV, M4, 50.8 um
     - 642
     - 1,058
     - 61%
   * - payload, M4, 45.4 um
     - 320
     - 945
     - 34%
   * - payload, M6, 45.4 um
     - 320
     - about 620
     - 52%

The north edge has 514 pins, or 578 at 18 columns, against 1,604 M5 tracks
less about 6% for the M5 straps.

Placement follows the data. The crossbar and ``opd`` fill the northern half,
with each column's multiplexers under its pins. The PHV copies run from
``in`` at the west edge to ``out`` at the east edge in the middle band, with
the checker and the maps beside ``in``. ``res``, the merge and the payload
registers sit in the southern band. The payload routes on M6 and M4 across
the tile, above the crossbar's wiring on M2 to M5.

Top
---

The tiles stand in a row, tile 0 at the west, with 6 um channels. Each tile's
east pins face the next tile's west pins straight across the channel. The
head region (40 um) at the west end holds ``u_head``, ``u_regport`` and the
reset synchronizers, and the tail region (about 35 um) at the east end holds
``u_tail``. The tiles' south edges are 20 um above the die's, and the south
margin carries the clock trunk, the reset copies and the configuration bus.
Tile origins snap to a 0.192 um grid, which is a multiple of both the M4/M5
and the M6/M7 track pitch, so the tile pins stay on the top's tracks.

The die is then 40 + 8 x 77 + 7 x 6 + 35 = 733 um wide, about 735 um after
the tiles snap to their grid, and 20 + 108 + 7 = 135 um tall, which keeps
more than 6 um above the tiles.

Signals route on M1 to M7, and M8 and M9 carry power only. The top's ports
face the logic they serve:

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Ports
     - Layers
   * - west
     - ``pay_in`` at tile 0's payload heights
     - M6 and M4, as the tile
   * - east
     - ``pay_out`` at tile 7's payload heights
     - M6 and M4, as the tile
   * - north
     - ``par_*`` above the head, ``opd_*`` above each tile,
       ``dep_ing_*`` above the tail
     - M5 and M7
   * - south
     - ``tm_*``, ``rst_n``, ``reg_*`` and the top's scan bits below the
       head, ``res_data``, ``byp_sel`` and the tile's scan bits below each
       tile, ``dep_egr_*`` below the tail, ``clk`` at the middle
     - M5 and M7

The head and the tail are narrow for their pins. The 642 ``par_*`` pins
above the 40 um head have 833 M5 and 625 M7 tracks, and the 641
``dep_ing_*`` pins above the 35 um tail have 729 and 547, so they use 44%
and 50% of the tracks before the M7 straps take theirs. The south edge below
the head carries ``tm_*`` and about 120 more ports, 52% of its tracks.

Bumps
-----

Supply enters only through bumps on a 50 um pitch over the whole die, the
first at 25 um from the south-west corner. VDD stands where the column and
row numbers add to an even number, and VSS elsewhere. On 735 by 135 um that
gives 15 columns and 3 rows, 23 VDD and 22 VSS bumps. Each bump lands on a
20 um square of M9.

The die height is chosen so that all three rows (at 25, 75 and 125 um) fall
on every tile, which spans 20 to 128 um. A tile is 77 um wide, so it lies
under one or two bump columns. Under one column its three bumps alternate,
and the scarcer rail's single bump sits at mid-height. If only two rows fell
on a tile, such a copy would get one rail from a single bump at a corner,
which no M5 and M6 grid can carry within the tile's share of the IR budget.
At the estimated outline tiles 0, 3 and 6 have one bump column well inside
their outline and the other tiles two.


Clock tree
==========

The tile's ``clk`` pin is at the middle of its south edge, and the tile's
tree is built from there. All registers in a tile must lie within 60 ps of
each other.

The top's ``clk`` port is at the middle of the die's south edge, which falls
in the channel between tiles 3 and 4. A balanced trunk along the south margin
feeds the eight tile pins and the head and tail regions, four tiles on each
side. Registers anywhere in the hierarchy must lie within 120 ps of each
other. ``reg_clk`` has a small tree in the head region.

Sign-off also holds each register on a port path to 37 ps (5% of the
period) of its clock's mean arrival at that level. We aim the port registers
at 30 ps of the mean at both levels, and the head's and tail's registers at
60 ps of each other. The clock gates make the tile's 60 ps harder, because gated branches are balanced coarsely, and the ``opd``
registers at the north edge are the ones most at risk.


Power grid and IR drop
======================

The specification's limit is a static drop of 3% per rail at 1.25 times the
virus power. Drop is linear in current, and sign-off measures at the virus
power itself, so the budget there is 3% / 1.25 = 2.4%. The two levels'
drops add, so the budget is split:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Share
     - At 0.63 V
   * - tile (M1 to M6)
     - 1.8%
     - 11.3 mV
   * - top (M7 to M9 and the head and tail grids)
     - 0.6%
     - 3.8 mV
   * - sum
     - 2.4%
     - 15.1 mV

The top's share is the smaller one because M7 over the tiles and all of M8
and M9 are free for power, while each strap in the tile takes a signal
track. Our first estimate puts the virus at about 20 mW per tile (about
32 mA at 0.63 V) and the top's drop near 0.5% with 40% of M8 and M9 on each
rail. The power corner is SS, as for the other targets.

The tile has M1 and M2 rails and pairs of M5 and M6 straps, and its M6
straps are its power pins. Straps are densest over the crossbar only as far
as the congestion map allows. The top has a wide M8 and M9 mesh, M7 straps
that land on the tiles' M6 pins, and a separate lower grid in the head and
tail regions. Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um.

The top's IR run feeds each rail at its M9 shapes inside the bump squares.
The tile's run feeds it at its M6 shapes inside the squares above it. Each
distinct bump alignment of the eight copies is run once, and the worst one
is kept in the tile's configuration. The activity comes from the virus
testbench run, with both threads valid every cycle, maps that flip each
column's select between the threads, random containers and payload, results
on every column and all eight tiles active.


Timing budget
=============

Register to register
--------------------

At SS a register-to-register path in the tile has about 620 ps:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 740.7
   * - setup uncertainty
     - -22
   * - setup time of the capture flop
     - about -30
   * - skew between neighbouring registers
     - about -20
   * - 5% derate on the unshared clock path (about 150 ps each side)
     - about -15
   * - left for clock-to-Q, logic and wire
     - 653.7
   * - after the 5% late derate on the data path (divided by 1.05)
     - about 620

Our estimates for the three longest paths fit with room:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path
     - Estimate (ps)
   * - crossbar (clock-to-Q, a fanout of 16 across the tile, one-hot
       20-to-1 multiplexer, wire north to ``opd``)
     - 330
   * - index compare (index multiplexer, two 16-bit compares, ``byp``)
     - 360
   * - merge (column select, 2-to-1 per container, ``out``)
     - 300

Hold uses 8 ps of uncertainty at both corners. Flat timing over the
hierarchy can be worse than either level alone, so the tile keeps 6 ps of
hold in reserve. At each level LVT cells are free and SLVT cells are limited
to 28% of the cell count.

Top ports
---------

The specification's port budgets are the share of the period taken outside
the block, counted from the mean clock arrival at the block's registers. The
minimum delay is zero at all ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Ports
     - Outside
     - Outside (ps)
     - Left inside (ps)
   * - ``par_*``, ``tm_*``, ``dep_*``
     - 45%
     - 333.3
     - 407.4
   * - ``pay_*``
     - 35%
     - 259.2
     - 481.5
   * - ``opd_*`` (output)
     - 40%
     - 296.3
     - 444.4
   * - ``res_*`` (input), ``byp_*`` (output)
     - 50%
     - 370.4
     - 370.4
   * - ``reg_*`` (on ``reg_clk``)
     - 2 ns
     - 2,000
     - 3,000

The tile's port budgets are derived from the top's, less the top-level
wire, and the pair is checked in flat timing. The tile budgets are listed
with the tile's ports in *nantokite-phv interface*.

Clock-domain crossings
----------------------

Each path between ``clk`` and ``reg_clk`` and each asynchronous reset input
is bounded by ``set_max_delay -ignore_clock_latency`` of 1.4 ns, with
``set_false_path -hold``, and each exception carries its reason in the
constraints. The crossings are:

* the captured request into the ``clk`` side's ``phv_sync``,
* the held address, write enable and data into the ``clk`` side's
  registers,
* the done flag into the ``reg_clk`` side's ``phv_sync``,
* the read data register into ``reg_rdata``,
* ``rst_n`` and ``reg_rst_n`` into their synchronizers.

The bound of 1.4 ns is safe because the held data settles before its
qualifier has passed two synchronizer flops. The request flag and the held
data are launched at the same ``reg_clk`` edge. The first synchronizer flop
can take the flag at the next ``clk`` edge at the earliest, the second one
edge later, and the core side registers the data one edge after that, so at
least two full periods pass (2 x 740.7 = 1,481.4 ps against the bound of
1,400 ps). That leaves about 80 ps for the skew between the two clocks'
registers in the head region. On the way back the read data is loaded a cycle before the
done flag rises and is taken into ``reg_rdata`` two ``reg_clk`` periods after
the flag is first sampled, which leaves more than 10 ns.


Sizes
=====

``NUM_COLUMNS`` is the number of operand columns per tile and sets the size.
It is planned at 16 (a 512-bit match key), and any even value from 4 to 18 is
accepted. It is a build-wide setting, so the tile is hardened once and each
copy in the top is the same. Result columns are ``NUM_COLUMNS/2``.

The estimates are 37,000 cells per tile and 24,000 for the top's own logic.
At 16 columns we expect about 7,000 flops and 20,000 to 30,000 cells per tile
before repair. After the first synthesis ``NUM_COLUMNS`` is set, within its
range, to the value whose tile comes nearest 37,000 cells. If the tile is
still off, the planned size in this document is corrected, and nothing is
padded or cut to reach it. The top's logic is set by the PHV width and is
expected near 15,000 cells. The specification's cell ceilings are 74,000 per
tile and 48,000 for the top, twice the estimates.

The measured counts are recorded in the run records.
