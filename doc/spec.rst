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
action units of each stage are neighbours and not part of the block. The PDK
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

Inside a tile a slot moves through ``in``, a PHV entry and ``out``. Cycle c0 is the cycle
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
     - ``opd``, ``byp``, PHV entry
     - Operand columns leave on the north pins and the bypass select on the
       south pins.
   * - c3, c4
     - PHV entry
     - The slot waits while the match and action units work.
   * - c5
     - PHV entry
     - The action unit drives the slot's result columns onto ``res_data``.
       The result map is decoded.
   * - c6
     - ``res``, PHV entry
     - Results are captured. The merge works from ``res`` and the entry.
   * - c7
     - ``out``
     - The merged PHV stands at the east pins, which is c0 of the next tile.

Operands leave two cycles after the PHV arrives, and the merged PHV leaves
two cycles after its results arrive, so both tile latencies are within the
three cycles allowed. The results return three cycles after their operands
leave. Valid and thread flags move every cycle and reset to 0. The PHV data,
``opd`` and ``res`` are loaded only for a valid slot.

The PHV waits from c2 to c6 in one of five entries of 640 bits, written in
turn. A one-hot pointer of five flops advances at every edge and names both
the entry that ``in`` writes at that edge and the entry that the merge reads
in the cycle before it. The entry written at the end of c1 is therefore named
again five cycles later, read by the merge in c6 and rewritten at the end of
c6. Each entry holds only its slot's data and loads once in five cycles, so
the data flops of the wait see a clock edge in one cycle of five rather than
in every cycle. The valid and thread flags stay a five-stage chain from c2 to
c6 that loads every cycle and resets, because an entry that an idle slot
passes over still holds an older PHV. ``opd_valid``, the result map decode at
c5 and the merge read the flags of the chain, never the entries. The pointer
resets to entry 0, and since the write and the read follow the same pointer,
a reset in mid-traffic only needs the flag chain to clear the slots in flight.

Operand crossbar
----------------

Operand column *j* is the container that the source map of the slot's thread
names for column *j*, taken from ``in``. A source value of 20 to 31 gives a
column of zeros. Each column is a 20-to-1 multiplexer of 32 bits with a
one-hot select. Because the thread is already at the west pins in c0, we
decode the selects there and register them beside ``in``. The multiplexers
then see only registered inputs, and the crossbar is a single cycle from
``in`` to ``opd``.

At 18 columns this is 576 multiplexers of 20 inputs, and under the power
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
through two registers (``u_payload_west`` and ``u_payload_east``), so each
cycle covers about half a tile of wire, including the channel.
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
``phv_sync``. The captured address, write enable and data cross as held data.
They are registered with the request and held until the next one, and the
core side uses them only while it sees the synchronized request. When that
falls, the core side drops an access that it has not issued, and finishes
an issued one without a done flag, so every done flag belongs to the request
that it acknowledges.

The core side then carries out the access. ``reg_addr[15:12]`` selects the
target, 0 for the top's registers and 1 to 8 for tiles 0 to 7. A tile is
reached over a configuration bus (``cfg_*``) that runs along the south margin
as a chain of register stages, one beside each tile. Each stage passes the
access on to the next and drives its own tile's ``cfg_*`` pins, with
``cfg_valid`` high only when the access is for that tile. A tile's
``cfg_rdata`` is zero except in the cycle after a read, so the way back is an
OR chain with a stage beside each tile. Only the six bits that a map word
uses (8 and 4:0) travel back. Every access takes the same number of cycles,
enough for the round trip to tile 7, and the core side then holds the read
data in a ``clk`` register and raises a done flag, which crosses back through
a ``phv_sync``. On seeing it, the ``reg_clk`` side loads ``reg_rdata`` from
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

At 18 columns that is 18 x 5 + 20 x 5 + 6 = 196 flops per thread. Reset
gives each source 0, each result entry disabled and no stateful access. A
tile in reset state passes PHVs unchanged and sends container 0 on all
operand columns.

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

Idle slots do not clock the data registers. ``in``, each PHV entry, ``out``,
``opd`` and ``res`` have one ``phv_clock_gate`` per container or column,
enabled by the slot's valid, and for an entry also by the pointer naming it. The map registers are gated by their write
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
none. The core reset reaches the tiles through a chain of registered copies
along the south margin, one beside each tile, so no hop is longer than a tile
pitch and the tile's ``rst_n`` stays a plain synchronous input. Tile *k*
enters and leaves reset *k* cycles after tile 0, and each configuration bus
stage is reset with the tile beside it.

No port accepts a transfer while the logic behind it is in reset. The head's
ready enable falls at the same edge as tile 0's reset copy, which also resets
the head, so ``par_ready`` and ``tm_ready`` fall one cycle before the skids
reset. On release the ready enable rises only after the last tile's reset
copy has left reset.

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
already started. The core side's flags leave reset a few ``clk`` cycles after
``reg_rst_n`` rises, while the ``reg_clk`` side acts and releases only at its
own later edges. After a short pulse the ``reg_clk`` side can therefore take
a request that its own reset then drops. To keep the two sides in step, the
``reg_clk`` side's reset also crosses into ``clk`` through a ``phv_sync``,
and after their reset the flags accept no request until they have seen the
``reg_clk`` side in reset and out of it again.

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

The tile's flop count is set mostly by the PHV width. At 18 columns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - ``in`` and ``out`` (2 x 642), five PHV entries (5 x 640), the flag
       chain (5 x 2) and the entry pointer (5)
     - 4,499
   * - ``opd`` data (18 x 32) and ``byp`` (2)
     - 578
   * - ``res`` (9 x 32)
     - 288
   * - payload (2 x 640)
     - 1,280
   * - maps (2 x 196)
     - 392
   * - dependency history (2 threads x 2 entries x 17)
     - 68
   * - configuration bus registers
     - 22
   * - registered decodes (crossbar selects 18 x 20, result map 20 x 5,
       index source and access 21)
     - 481
   * - total
     - 7,608

This agrees with the synthesized tile (see the run records). Spread over the
20 chains that gives 19 chains of 381 flops and one of 364.

The top's flops are mostly the head (two skids of 2 x 640 data bits and the
head register of 642), the tail (2 + 2 x 640 = 1,282) and the register port
with its configuration bus stages. Apart from the synchronizer flops they
form 14 chains on ``clk`` of at most 355 flops and one chain of 87 flops on
``reg_clk``.


Floorplan
=========

Tile outline
------------

The tile's core is the final cell area over 0.60 utilization, with the west
and east edges 1.4 times the north and south edges, and the final area is
taken as 1.33 times the synthesized cell area (the SDFH swap, the taps, the
clock tree and the repair buffers, but no fill). The core must also be tall
enough for three whole bump rows on every copy. The north row's squares end
at y = 135 um in the top, the tile row starts at 20.16 um, and the margin is
1.08 um, so the core is at least 113.76 um (422 rows of 0.27 um) tall, and
its width then follows from the aspect.

At release 1.1 the synthesized cells hold 4,030 um2, and 1.33 x 4,030 / 0.60
= 8,933 um2 would give a core 111.7 um tall. The bump rows set the outline
instead: 422 rows (113.94 um) and 1,508 sites of 0.054 um (81.43 um), or
83.59 by 116.10 um (9,705 um2) with the margin. The routed tile holds about
5,350 um2 of cells, 57.7% of its core, so the outline is held by the bump
rows and not by the 60% target. Release 1.0 came out the same way (83.54 by
116.10 um, 57.0%). The specification's limit on the die, 9,900 um2, was
taken at release 1.0 from 60% of its then 5,633 um2 of placed cells. The
tile routes on M1 to M6.

Tile pins
---------

The pins on M5 and M6 keep off the tile's straps on those layers.

.. list-table::
   :header-rows: 1
   :widths: 10 55 15 20

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - ``phv_in_valid``, ``phv_in_thread``, ``phv_in_data`` from 0.50 to
       0.97 of the core height, ``pay_in`` from 0.04 to 0.46
     - 1,282
     - PHV on M4, payload alternating M6 and M4
   * - east
     - ``phv_out_*`` and ``pay_out`` at exactly the heights and layers of
       the matching west pins
     - 1,282
     - as west
   * - north
     - ``opd_valid``, ``opd_thread``, ``opd_data``, column 0 at the west
     - 578
     - M5
   * - south
     - ``res_data`` in two groups of 144, one on each side of a 16 um
       middle group that holds ``clk`` at its centre and ``byp_sel``,
       ``cfg_*``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
     - 407
     - M5

The west edge is the crowded one. On 113.94 um there are 2,373 M4 tracks
(0.048 um pitch) and 1,780 M6 tracks (0.064 um pitch). The M6 straps of
the present grid (*nantokite-phv integration notes*, section "Grid") block
about half of M6, since the trunks under the bump rows fill three bands of
19 um, and the M5 straps block 21% of M5. The payload's M6 pins therefore
sit in the 31 um between the two lower trunks, as many as fit on every
other free track, and the rest of the payload goes to M4. Per band:

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Band and layer
     - Pins
     - Free tracks
     - Tracks used
   * - PHV, M4, 53.6 um
     - 642
     - 1,115
     - 58%
   * - payload, M4, 47.9 um
     - 452
     - 997
     - 45%
   * - payload, M6, 31.0 um between trunks
     - 188
     - 377
     - 50%

The north edge has 578 pins against 1,695 M5 tracks, or about 1,348 clear
of the M5 straps (43% used).

The pin order is chosen so that placement follows the data without regions.
The operand pins draw the crossbar and ``opd`` north, each column under its
pins, and the PHV copies run from ``in`` at the west edge to ``out`` at the
east edge. The payload routes on M4 and M6 across the tile, above the
crossbar's wiring on M2 to M5.

Top
---

The tiles stand in a row, tile 0 at the west. Tile *k* has its origin at
x = 40.128 + 89.664\ *k* um and y = 20.16 um. The origins sit on a 0.192 um
grid, which is a multiple of both the M4/M5 and the M6/M7 track pitch, so the
tile pins stay on the top's tracks. The step of 89.664 um is the tile's
83.59 um plus a 6 um channel, rounded up to that grid, and leaves channels
of 6.07 um against the specification's 10 um. Each tile's east pins face
the next tile's west pins straight across the channel. The channels hold no
rows and no straps, and the PHV and payload cross them pin to pin on M4 and
M6.

The head region (40 um) at the west end holds ``u_head``, ``u_regport`` and
the reset synchronizers, and the tail region (about 35 um) at the east end
holds ``u_tail``. The south margin below the tiles carries the reset copies
and the configuration bus stages. The die is 40.128 + 7 x 89.664 + 83.59 +
35 = 786.37 um wide, 786.40 um on the site grid, and 20.16 + 116.10 + 6 =
142.26 um tall, 142.29 um on the row grid. That is 111,897 um2 against the
114,000 um2 that the specification allows for eight tiles at their limit,
channels of at most 10 um, the head and the tail. The die is never narrower
than release 1.0's 786.35 um: a narrower tile leaves the difference to the
tail region, so that the bump column at 775 um stays on the die and over
the tail.

Signals route on M1 to M7, and M8 and M9 carry power only. The top's ports
face the logic they serve:

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Ports
     - Layers
   * - west
     - ``pay_in`` at tile 0's payload pins
     - M6 and M4, as the tile
   * - east
     - ``pay_out`` at tile 7's payload pins
     - M6 and M4, as the tile
   * - north
     - ``par_*`` above the head, ``opd_*`` above each tile facing its pins,
       ``dep_ing_*`` above the tail
     - ``opd_*`` on M5, the others alternating M5 and M7
   * - south
     - ``tm_*`` below the head, ``res_data``, ``byp_sel`` and the tile's
       scan bits facing each tile's pins, ``dep_egr_*`` below the tail,
       ``clk`` at the middle, ``rst_n``, ``scan_en`` and ``reg_*`` below
       tiles 0 and 1, and the top's own scan bits beside the strip of flops
       that each chain covers (the ``reg_clk`` chain below the head)
     - facing pins on M5, ``tm_*`` and ``dep_egr_*`` alternating M5 and M7,
       the others on M7

The head and the tail are narrow for their pins. The 642 ``par_*`` pins
have 38.0 um above the head, which is 793 M5 and 594 M7 tracks, and the 641
``dep_ing_*`` pins have 33.0 um above the tail, 687 and 515 tracks. They
use 40% and 54% of the head's tracks and 47% and 62% of the tail's. The M7
straps block 28% of M7, so the tail's M7 pins fill about 86% of the free M7
tracks there. ``tm_*`` and ``dep_egr_*`` below are the same.

Bumps
-----

Supply enters only through bumps on a 50 um pitch over the whole die, the
first at 25 um from the south-west corner. VDD stands where the column and
row numbers add to an even number, and VSS elsewhere. On 786.40 by 142.29 um
that gives 16 columns and 3 rows, 24 VDD and 24 VSS bumps. Each bump lands
on a 20 um square of M9.

The die height is chosen so that all three rows (at 25, 75 and 125 um) fall
on every tile, which spans 20.16 to 136.26 um. A tile is 83.59 um wide, so
one or two bump columns lie fully over it, with parts of the squares of the
next columns at its edges. Under one column its three bumps alternate, and
the scarcer rail's single bump sits at mid-height. If only two rows fell on
a tile, such a copy would get one rail from a single bump at a corner, which
no M5 and M6 grid can carry within the tile's share of the IR budget.
Because the tile pitch (89.664 um) does not match the bump pitch, each of
the eight copies sits differently under the bumps.


Clock tree
==========

The tile's ``clk`` pin is at the middle of its south edge, and the tile's
tree is built from there. All registers in a tile must lie within 60 ps of
each other.

The top's ``clk`` port is at the middle of the die's south edge, which falls
in the channel between tiles 3 and 4. The tile's timing views carry its own
tree as the insertion delay of its ``clk`` pin. The top's tree therefore
reaches the tile pins early, at SS about 190 ps ahead of the top's own
registers (see the run records), and the registers of the whole hierarchy
land together. Registers anywhere in the hierarchy must lie within 120 ps of
each other. ``reg_clk`` has a small tree in the head region.

The head's skid registers are clocked a little early on purpose. They
capture the parser's and the traffic manager's inputs, whose budgets count
from the mean arrival of all registers below the top, tiles included. Behind
their 80 slice gates the tree put them about 13 ps (SS) after that mean, so
that hold at these inputs was met in the top's own sign-off, which counts
from the top's registers alone, but missed across the hierarchy. After the
tree is built, the layout removes the buffer that the tree puts after each
skid slice gate and lets a larger gate (ICGx6p67DC) drive its 32 registers.
The skids then come earlier, and the top needs fewer hold buffers. The two
smaller sizes tried left the clock slew at these registers at or over the
60 ps limit at TT.

Sign-off also holds each register on a port path to 37 ps (5% of the
period) of its clock's mean arrival at that level. We aim the port registers
at 30 ps of the mean at both levels, and the head's and tail's registers at
60 ps of each other. The clock gates make the tile's 60 ps harder, because
gated branches are balanced coarsely, and the ``opd`` registers at the north
edge are the ones most at risk.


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
   * - top (M7 to M9 and the top's own grid)
     - 0.6%
     - 3.8 mV
   * - sum
     - 2.4%
     - 15.1 mV

The top's share is the smaller one because M7 over the tiles and all of M8
and M9 are free for power, while each strap in the tile takes a signal
track. The power corner is SS, as for the other targets.

The tile has M1 and M2 rails along its rows, M5 straps from south to north,
and M6 straps, which are its supply pins. The top has the same rails and M5
and M6 straps for its own cells, M7 straps over the whole die that are
joined to the tiles' M6 pins (twice as many over the tile row), and an M8
and M9 mesh. Each strap is a pair, VDD then VSS.
The widths, spacings and pitches are kept in one table in *nantokite-phv
integration notes*, section "Grid", together with the measured drops.

A tile is fed only where the top's bump squares lie over it, and because the
tile step (89.664 um) is no multiple of the bump pitch, each copy sits
differently under the bump columns. The bump rows, though, fall at the same
heights in every copy: 25 + 50\ *k* um in the top, or 4.84, 54.84 and
104.84 um in a tile whose row starts at 20.16 um. The tile's M6 is therefore
shaped by the rows. Under each row a 19 um band is filled with pairs of the
widest M6 (0.544 um) at a 1.6 um pitch, a trunk that takes the current from
every square in that row and carries it east and west. Between the bands the
pairs are 5.4 um apart, on the grid that the top's M6 shares, so a pin clear
of the tile's straps is clear of the top's too. The M5 straps carry the
current from the trunks to the rows between them. For example, a cell midway
between two rows is 25 um from a trunk, and reaches it over an M5 strap of
0.6 um (0.77 ohm/um). Release 1.0 had 0.504 um straps, and 0.696 um no
longer routed there; release 1.1 freed enough M5 tracks for 0.6 um.

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the
default pitch breaks the via spacing rule. M8 and M9 straps are 1 um apart,
the rule for wires over 1 um wide. M9 runs over the whole die but stops 1 um
short of the other net's landing squares, which the bump pads cover. A strap
that meets such a square is cut across its whole width, since a piece cut
along its length breaks the minimum step rule.

The tile is fed at its M6 straps under the bump squares of its copy, and
every one of the eight alignments is run. The sign-off configuration uses
the copy whose alignment gives the largest drop (``u_tile_6`` at release
1.0, ``u_tile_5`` on the release-1.1 tile). The top is
fed at points along its M9 straps inside the squares of each net. The activity comes
from the virus testbench run, with both threads valid every cycle, maps
that flip each column's select between the threads, random containers and
payload, results on every column and all eight tiles active.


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
   * - crossbar (clock-to-Q, a fanout of 18 across the tile, one-hot
       20-to-1 multiplexer, wire north to ``opd``)
     - 330
   * - index compare (index multiplexer, two 16-bit compares, ``byp``)
     - 360
   * - merge (column select, 2-to-1 per container, ``out``)
     - 300

Hold uses 8 ps of uncertainty at both corners and is repaired at the slow
and fast corners together. Flat timing over the hierarchy can be worse than
either level alone, so the flow repairs hold with 6 ps in reserve after the clock tree and after
global routing at both levels, and the top's flow repairs the head's inputs against data 5 ps
earlier still, since the flow, sign-off and flat
timing count the budgets from different reference registers (*Timing constraints*). At each
level LVT cells are free and SLVT cells are limited to 28% of the cell
count.

Top ports
---------

The specification's port budgets are the share of the period taken outside
the block, counted from the mean clock arrival at the block's registers. The
minimum delay is zero at all ports. The constraints write each share in ps
rounded up to 0.1 ps, so the parser's 45% of 740.7 ps (333.32 ps) becomes
333.4 ps outside and leaves 740.7 - 333.4 = 407.3 ps inside.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Ports
     - Outside
     - Outside (ps)
     - Left inside (ps)
   * - ``par_*``, ``tm_*``, ``dep_*``
     - 45%
     - 333.4
     - 407.3
   * - ``pay_*``
     - 35%
     - 259.3
     - 481.4
   * - ``opd_*`` (output)
     - 40%
     - 296.3
     - 444.4
   * - ``res_*`` (input), ``byp_*`` (output)
     - 50%
     - 370.4
     - 370.3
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
* the ``reg_clk`` side's reset into the ``clk`` side's ``phv_sync``,
* the read data register into ``reg_rdata``,
* ``rst_n`` and ``reg_rst_n`` into their synchronizers.

The bound of 1.4 ns is safe because the held data settles before its
qualifier has passed two synchronizer flops. The request flag and the held
data are launched at the same ``reg_clk`` edge. The first synchronizer flop
can take the flag at the next ``clk`` edge at the earliest (C1 in the
handshake table of *nantokite-phv interface*), the second one edge later,
and the core side first registers the data at C4, so at least three full
periods pass (3 x 740.7 = 2,222 ps against the bound of 1,400 ps). On the
way back the read data register takes its last bits at the same ``clk``
edge at which the done flag rises (C21), and ``reg_rdata`` loads from it two
``reg_clk`` periods after the flag is first sampled, which leaves more than
10 ns.


Sizes
=====

``NUM_COLUMNS`` is the number of operand columns per tile and sets the size.
Any even value from 4 to 18 is accepted, and it is a build-wide setting, so
the tile is hardened once and each copy in the top is the same. Result
columns are ``NUM_COLUMNS/2``.

We build with 18 columns (a 576-bit match key) and 9 result columns. The
plan was 16 columns, with ``NUM_COLUMNS`` then set to the value whose tile
comes nearest the estimate of 37,000 cells. The tile synthesizes to about
24,700 cells and 7,600 registers at 18 columns, and no value in range comes
near 37,000, so 18 is the nearest. The top's own logic comes to about 9,800
cells against its estimate of 24,000. The planned size is corrected to these
figures, and nothing is padded to reach the estimates (see the run records).
The specification's cell ceilings follow the corrected sizes at about twice
each: 2 x 24,700 = 49,400, held at 50,000 per tile, and 2 x 9,800 = 19,600,
held at 20,000 for the top's own cells.

At 18 columns each tile has 576 ``opd_data`` bits and 288 ``res_data`` bits.
The top's ``opd_data`` is 4,608 bits (tile *k* at bits 576\ *k* upward) and
its ``res_data`` 2,304 bits (tile *k* at bits 288\ *k* upward).
