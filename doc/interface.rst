=======================
nantokite-phv interface
=======================

``phv_top`` moves PHVs on ``clk`` and takes register accesses on
``reg_clk``, and the two clocks are asynchronous. *N* below is
``NUM_COLUMNS``, the number of operand columns per tile (18 as built). Tile
*k* is ``u_tile_k``. A PHV is 640 bits, container *i* in bits
``[32*i+31:32*i]``, and thread 0 is ingress, thread 1 egress.

Edges and cycles are counted on ``clk`` unless a row says otherwise. Cycle
*n* is the period that begins at edge *n*, and a signal "at edge *n*" is the
value a flop samples there.


Ports
=====

Budgets are the share of the period taken outside the block, as input or
output delay, counted from the mean clock arrival at the block's registers.
The minimum delay is zero at every port.

phv_top
-------

.. list-table::
   :header-rows: 1
   :widths: 17 7 15 10 16 35

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk``
     - in
     - 1
     -
     - clock, 740.7 ps
     - south, middle of the die
   * - ``rst_n``
     - in
     - 1
     - async
     - 1.4 ns bound
     - south, below tiles 0 and 1
   * - ``reg_clk``
     - in
     - 1
     -
     - clock, 5 ns
     - south, below tiles 0 and 1
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - 1.4 ns bound
     - south, below tiles 0 and 1
   * - ``scan_en``
     - in
     - 1
     -
     - constant in each mode
     - south, below tiles 0 and 1
   * - ``scan_in``
     - in
     - 175
     - shift
     - 5 ns in shift, 74.1 ps in ``func`` (bit 174 500 ps)
     - south, bits 20\ *k* to 20\ *k*\ +19 below tile *k*, bits 160 to 173
       beside the flops of their chains, bit 174 below the head
   * - ``scan_out``
     - out
     - 175
     - shift
     - as ``scan_in``
     - as ``scan_in``
   * - ``par_valid``
     - in
     - 1
     - ``clk``
     - 45%
     - north, above the head
   * - ``par_ready``
     - out
     - 1
     - ``clk``
     - 45%
     - north, above the head
   * - ``par_phv``
     - in
     - 640
     - ``clk``
     - 45%
     - north, above the head
   * - ``tm_valid``
     - in
     - 1
     - ``clk``
     - 45%
     - south, below the head
   * - ``tm_ready``
     - out
     - 1
     - ``clk``
     - 45%
     - south, below the head
   * - ``tm_phv``
     - in
     - 640
     - ``clk``
     - 45%
     - south, below the head
   * - ``dep_ing_valid``
     - out
     - 1
     - ``clk``
     - 45%
     - north, above the tail
   * - ``dep_ing_phv``
     - out
     - 640
     - ``clk``
     - 45%
     - north, above the tail
   * - ``dep_egr_valid``
     - out
     - 1
     - ``clk``
     - 45%
     - south, below the tail
   * - ``dep_egr_phv``
     - out
     - 640
     - ``clk``
     - 45%
     - south, below the tail
   * - ``pay_in``
     - in
     - 640
     - ``clk``
     - 35%
     - west, at tile 0's payload pins
   * - ``pay_out``
     - out
     - 640
     - ``clk``
     - 35%
     - east, at tile 7's payload pins
   * - ``opd_valid``
     - out
     - 8
     - ``clk``
     - 40%
     - north, bit *k* above tile *k*
   * - ``opd_thread``
     - out
     - 8
     - ``clk``
     - 40%
     - north, bit *k* above tile *k*
   * - ``opd_data``
     - out
     - 256\ *N* (4,608)
     - ``clk``
     - 40%
     - north, bits ``[32*N*k +: 32*N]`` above tile *k*, column *j* of tile
       *k* in bits 32\ *N*\ *k* + 32\ *j* upward
   * - ``res_data``
     - in
     - 128\ *N* (2,304)
     - ``clk``
     - 50%
     - south, bits ``[16*N*k +: 16*N]`` below tile *k*
   * - ``byp_sel``
     - out
     - 16
     - ``clk``
     - 50%
     - south, bits ``[2k+1:2k]`` below tile *k*
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 2 ns
     - south, below tiles 0 and 1

The tile ports of ``opd_*``, ``res_data`` and ``byp_sel`` connect straight
to the top ports, and ``pay_in`` and ``pay_out`` connect straight to tile 0
and tile 7, with no top register. The top's scan bits 160 to 173 are its
``clk`` chains and bit 174 is its ``reg_clk`` chain. Tile *k*'s chain *j*
uses bit 20\ *k*\ +\ *j*.

phv_tile
--------

The tile's budgets are derived from the top's. Where a tile port faces a top
port, the tile allows 50 ps more outside for the top-level wire. Between
tiles each side takes half the period plus 10 ps for the channel. The
configuration bus gives the top 70%, because the top's bus stage beside each
tile also feeds the next stage a tile pitch away, while the tile registers
the bus at its pins.

.. list-table::
   :header-rows: 1
   :widths: 19 7 14 8 17 35

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge and layer
   * - ``clk``
     - in
     - 1
     -
     - clock
     - south middle, M5
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 370.4 ps (50%)
     - south, M5
   * - ``scan_en``
     - in
     - 1
     -
     - constant in each mode
     - south, M5
   * - ``scan_in``
     - in
     - 20
     - shift
     - 5.05 ns in shift, 124.1 ps in ``func``
     - south, M5
   * - ``scan_out``
     - out
     - 20
     - shift
     - as ``scan_in``
     - south, M5
   * - ``phv_in_valid``, ``phv_in_thread``
     - in
     - 1 each
     - ``clk``
     - 380.4 ps
     - west, upper band, M4
   * - ``phv_in_data``
     - in
     - 640
     - ``clk``
     - 380.4 ps
     - west, upper band, M4
   * - ``pay_in``
     - in
     - 640
     - ``clk``
     - 380.4 ps
     - west, lower band, M6 and M4
   * - ``phv_out_valid``, ``phv_out_thread``
     - out
     - 1 each
     - ``clk``
     - 380.4 ps
     - east, facing ``phv_in_*``, M4
   * - ``phv_out_data``
     - out
     - 640
     - ``clk``
     - 380.4 ps
     - east, facing ``phv_in_data``, M4
   * - ``pay_out``
     - out
     - 640
     - ``clk``
     - 380.4 ps
     - east, facing ``pay_in``, M6 and M4
   * - ``opd_valid``, ``opd_thread``
     - out
     - 1 each
     - ``clk``
     - 346.3 ps
     - north, M5
   * - ``opd_data``
     - out
     - 32\ *N* (576)
     - ``clk``
     - 346.3 ps
     - north, column 0 at the west, M5
   * - ``res_data``
     - in
     - 16\ *N* (288)
     - ``clk``
     - 420.4 ps
     - south, two groups beside ``clk``, M5
   * - ``byp_sel``
     - out
     - 2
     - ``clk``
     - 420.4 ps
     - south, M5
   * - ``cfg_valid``, ``cfg_we``
     - in
     - 1 each
     - ``clk``
     - 518.5 ps (70%)
     - south, M5
   * - ``cfg_addr``
     - in
     - 8
     - ``clk``
     - 518.5 ps
     - south, M5
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - 518.5 ps
     - south, M5
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk``
     - 518.5 ps
     - south, M5

In the RTL the tile's ``scan_out`` is tied to 0 and ``scan_in`` is unread,
because the chains are stitched in the layout.


PHV transfer
============

Head
----

A PHV is transferred from the parser at an edge where ``par_valid`` and
``par_ready`` are both 1, and likewise for ``tm_valid`` and ``tm_ready``. The
two inputs are independent, and both can transfer at the same edge.
``par_ready`` is 1 in a cycle when the ingress skid holds fewer than two
PHVs and the core domain is out of reset. A parser that offers a PHV every
cycle therefore sees a transfer at every second edge once its skid has
filled, which is 675 million PHVs per second.

The head sends slots in the order ingress, egress, ingress, and so on, from
the first slot after reset. In each slot it sends the oldest waiting PHV of
that slot's thread, or an idle slot when there is none. Every accepted PHV is
sent once, in order within its thread.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - transfer at edge *T* into an empty skid
     - head register at edge *T+1* or *T+2*, whichever is the thread's slot
   * - head register loaded at edge *H*
     - tile *k*'s west pins in cycle *H+7k*
   * - PHV at a tile's west pins in cycle *c*
     - ``opd_*`` and ``byp_sel`` in cycle *c+2*
   * - operands out in cycle *c+2*
     - ``res_data`` driven in cycle *c+5*, sampled at edge *c+6*
   * - PHV at a tile's west pins in cycle *c*
     - merged PHV at its east pins in cycle *c+7*
   * - head register loaded at edge *H*
     - ``dep_ing_valid`` or ``dep_egr_valid`` high in cycle *H+57*
   * - ``pay_in`` in cycle *c*
     - tile's ``pay_out`` in cycle *c+2*, top's ``pay_out`` in cycle *c+16*

The action unit returns results three cycles after it receives the operands.
``res_data`` is sampled for a valid slot only. Each PHV is offered to its
deparser for one cycle, and the deparsers cannot stall it.

Outputs on idle slots and in reset
----------------------------------

Valid and thread flags and ``byp_sel`` are registered every cycle. Data
registers load only for a valid slot of the right kind and otherwise hold.
They have no reset, so they are unknown after power-up until their first
load, and they keep their contents through a core reset. At the first clock
edge of a core reset a data register still loads if the stage before it held
a valid slot, because its clock gate follows that stage's valid flag, which
the same edge clears. From the next edge on it holds, as the table says.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Output
     - On an idle slot
     - During a core reset
   * - ``opd_valid``
     - 0
     - 0
   * - ``opd_thread``
     - the idle slot's thread
     - 0
   * - ``opd_data``
     - holds the last valid slot's operands, of either thread
     - holds
   * - ``byp_sel``
     - ``00``
     - ``00``
   * - ``dep_ing_valid``, ``dep_egr_valid``
     - 0
     - 0
   * - ``dep_ing_phv``
     - holds the last ingress PHV
     - holds
   * - ``dep_egr_phv``
     - holds the last egress PHV
     - holds
   * - tile ``phv_out_valid``
     - 0
     - 0
   * - tile ``phv_out_thread``
     - the idle slot's thread
     - 0
   * - tile ``phv_out_data``
     - holds the last valid merged PHV
     - holds
   * - ``pay_out``
     - not affected, the payload has no slots
     - keeps moving
   * - ``par_ready``, ``tm_ready``
     - by skid occupancy
     - 0

After a core reset ends, stages that were cleared carry thread 0 until the
head's first slots reach them, so ``opd_thread`` of a tile alternates only
from then on. The head register resets to an idle egress slot, which reaches
each tile just before the first ingress slot.


Register port
=============

Handshake
---------

The port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, holds all four
until ``reg_ack`` rises, then drops ``reg_req``. The port drops ``reg_ack``
after it sees ``reg_req`` low, and the requester raises the next ``reg_req``
only after ``reg_ack`` has fallen, and the port takes it from the second
``reg_clk`` edge after the fall. ``reg_rdata`` is loaded as ``reg_ack``
rises, with the read data for a read and 0 for a write, and holds until the
next acknowledge. Dropping ``reg_req`` before ``reg_ack`` is not supported
outside a register port reset.

The port is idle when it holds no captured request, ``reg_ack`` is 0 and the
core side's done flag is seen low. Edge R0 is the first ``reg_clk`` edge at
which the request flag takes ``reg_req`` while the port is idle, and
``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered with it. The
request then crosses into ``clk`` through a ``phv_sync``, and the core side
issues the access on the configuration bus once the core domain is out of
reset. The core side works only on a request that it sees standing. When the
synchronized request falls, a pending access is dropped, and one already
issued is finished without setting the done flag. Every access, to a tile,
to the top's own register or to an unmapped address, takes a fixed 17
``clk`` cycles from issue to the done flag, which covers the round trip to
tile 7. The done flag crosses back through a
``phv_sync``, and ``reg_ack`` rises with ``reg_rdata`` loaded at the next
``reg_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - R0 (``reg_clk``)
     - The request flag is set. ``reg_we``, ``reg_addr`` and ``reg_wdata``
       are registered and held until the next request is taken.
   * - C1, C2 (``clk``)
     - The request flag passes the ``phv_sync``.
   * - C3
     - The access is pending.
   * - C4
     - The access is issued: the first bus stage loads, and the done count
       starts at 17.
   * - C21
     - The done flag is set. By then the read data register holds the
       OR of the tiles' ``cfg_rdata``, the top register, or 0.
   * - next two ``reg_clk`` edges
     - The done flag passes the ``phv_sync``.
   * - following ``reg_clk`` edge
     - ``reg_ack`` rises and ``reg_rdata`` loads.
   * - second ``reg_clk`` edge with ``reg_req`` low
     - ``reg_ack`` falls. ``reg_rdata`` holds.

C21 falls 14.8 to 15.6 ns after R0, so outside reset ``reg_ack`` rises at
R5, R6 or R7, by the phase of the two clocks. It never rises while
``reg_req`` is 0. With a requester that reacts at each edge an access takes
about 10 ``reg_clk`` cycles (50 ns).

Addresses
---------

``reg_addr[15:12]`` selects the target:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``reg_addr[15:12]``
     - Target
   * - 0
     - the top's own registers
   * - 1 to 8
     - tile 0 to tile 7, with ``reg_addr[7:0]`` as ``cfg_addr``.
       ``reg_addr[11:8]`` must be 0, and any other value is unmapped.
   * - 9 to 15
     - unmapped

An unmapped address reads 0 and ignores writes, and it is acknowledged like
any other access. Unused bits of a register read 0 and ignore writes. For
example, ``0x3065`` is tile 2, thread 1, result map of container 5.

Register map
------------

The top has one register.

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 25 11 25

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset value
   * - ``0x0000``
     - INFO
     - [7:0]
     - ``NUM_COLUMNS``
     - RO
     - *N*
   * -
     -
     - [15:8]
     - tiles
     - RO
     - 8
   * -
     -
     - [23:16]
     - containers
     - RO
     - 20
   * -
     -
     - [31:24]
     -
     - RO
     - 0

At 18 columns INFO reads ``0x00140812``. Every other top address is
unmapped.

Each tile has these registers, at ``cfg_addr`` (``reg_addr[7:0]``). Bit 6 of
the address selects the thread *t*.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 8 14

   * - ``cfg_addr``
     - Register
     - Bits
     - Field
     - Access
     - Reset value
   * - ``0x00`` + *j*, *j* < *N*
     - ``src[0][j]``
     - [4:0]
     - source container of operand column *j*
     - RW
     - 0
   * - ``0x20`` + *i*, *i* < 20
     - ``res_map[0][i]``
     - [4]
     - enable
     - RW
     - 0
   * -
     -
     - [3:0]
     - result column for container *i*
     - RW
     - 0
   * - ``0x3F``
     - ``idx[0]``
     - [4:0]
     - ``idx_src``, container of the index
     - RW
     - 0
   * -
     -
     - [8]
     - ``idx_enable``, stateful access
     - RW
     - 0
   * - ``0x40`` + *j*, *j* < *N*
     - ``src[1][j]``
     - [4:0]
     - as thread 0
     - RW
     - 0
   * - ``0x60`` + *i*, *i* < 20
     - ``res_map[1][i]``
     - [4], [3:0]
     - as thread 0
     - RW
     - 0
   * - ``0x7F``
     - ``idx[1]``
     - [4:0], [8]
     - as thread 0
     - RW
     - 0

All other tile addresses are unmapped, among them ``0x00`` + *j* for *j* ≥
*N*, ``0x34`` to ``0x3E`` and everything from ``0x80``. A register reads back
its stored bits, including values out of range, which act as follows:

* a source of 20 to 31 gives an operand column of zeros,
* a result column of ``NUM_COLUMNS/2`` or more keeps the container,
* an index source of 20 or more gives index 0, which still counts as an
  access when the enable is set.

Configuration bus
-----------------

At a tile's south pins, with ``cfg_valid`` high in cycle *t*:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - At the tile
   * - *t*
     - ``cfg_valid`` = 1 with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``.
       The tile registers them at edge *t+1*.
   * - *t+1*
     - At edge *t+2* a write updates the register, and a read loads
       ``cfg_rdata`` with the register's value.
   * - *t+2*
     - ``cfg_rdata`` carries the read data. A written value is in use from
       this cycle.
   * - *t+3*
     - ``cfg_rdata`` = 0.

``cfg_rdata`` is 0 in every cycle that is not two cycles after a read at the
pins, and it is 0 during a tile reset. A tile takes one access per cycle, in
order, so a read in cycle *t+1* after a write in cycle *t* to the same
register returns the new value. The top drives at most one tile's
``cfg_valid`` at a time and has one access in flight.


Where requests meet
===================

Parser and traffic manager
--------------------------

The parser and the traffic manager have their own skids and their own
slots, so neither ever waits for the other. Both can transfer at the same
edge, and when both threads have a PHV waiting, each goes out in the next
slot of its own thread, one cycle apart. A thread never takes the other
thread's slot, even when that slot would go out idle.

A PHV is taken only at an edge where valid and ready are both 1. While a
skid holds two PHVs its ready is 0, and a parser that keeps ``par_valid`` at
1 transfers its PHV at the edge after the oldest PHV of the skid has moved
into the head register. No PHV is taken twice or lost, and a PHV that the
parser withdraws while ``par_ready`` is 0 was never taken. ``par_phv`` is
sampled only at a transfer, so it may change while ``par_ready`` is 0. The
traffic manager's port behaves alike.

Dependency checker
------------------

A slot is compared only with the previous two slots of its own thread in
the same tile. When both of them accessed the slot's index, ``byp_sel`` is
``01`` and names the younger access. Slots of the other thread never match,
even with the same index. An idle slot, or a slot of a thread whose
``idx_enable`` is 0, takes its place in the history as an entry without an
access. The slot after it can still match the slot before it and get
``10``, and an access three slots back is never seen. A write to ``idx``
leaves the history as it is, and the next two slots of that thread are
still compared with indices taken under the old index source. A core reset
empties the history.

Map writes during traffic
-------------------------

A slot uses the source and index maps of its thread as they stand in its
cycle c0 at the tile's west pins, and the result map as it stands in its
cycle c5. A write in cycle *t* (``cfg_valid`` at the pins) changes one
register from cycle *t+2*, so:

* a write to ``src`` or ``idx`` applies to slots of that thread whose c0 is
  *t+2* or later,
* a write to ``res_map`` applies to slots of that thread whose c5 is *t+2*
  or later, which is c0 at *t-3* or later.

A PHV in the tile when its thread's maps are rewritten can therefore be
taken apart with the old source map and put back together with the new
result map. For example, with a source write and a result map write to
thread 0 in cycles 100 and 101, a thread 0 slot with c0 in cycle 98 uses the
old source map and the new result map, and one with c0 in cycle 104 uses
both new maps. Software avoids the mixed case by writing a thread's maps
while that thread is idle. A write to one thread's maps never changes a slot
of the other thread, and a read changes nothing that a slot uses.

At the top, an access reaches tile *k*'s pins in cycle C4 + *k* of the
handshake table, so *t* = C4 + *k*. C4 is not visible at the ports, and a
testbench there accepts any *t* between the capture of the request (R0) and
its ``reg_ack``, the same *t* for every PHV of the thread in that tile.

Register accesses to one address
--------------------------------

Accesses are carried out one at a time in the order of their requests, and
the handshake lets no request start before the previous one is
acknowledged, so two accesses never meet on the configuration bus or in a
register. A request raised while the port is not yet idle waits with
``reg_req`` high and is captured as soon as the port is idle. A write
reaches its tile before its ``reg_ack`` rises, so a read that follows a
write to the same address returns the written value, and of two writes to
one address the second stays. A write to INFO or to an unmapped address
changes nothing and is acknowledged like any other access, and a read there
returns what section "Addresses" gives.

Core reset
----------

Any pulse on ``rst_n``, however short, resets the whole core domain, because
the synchronizer asserts asynchronously and releases two edges after
``rst_n`` rises. Edge E is the second edge after ``rst_n`` falls, or the
third when ``rst_n`` falls within a flop's setup window of the first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - What is seen at the ports
   * - after edge E+1
     - ``par_ready`` and ``tm_ready`` are 0. A transfer at edge E+1 or
       earlier has been accepted, and none is accepted at a later edge
       until the reset ends.
   * - edge E+2
     - The skids and the head register reset, with tile 0.
   * - edge E+2+k
     - Tile k resets (k = 0 to 7), and the tail resets with tile 7.
   * - after edge E+9
     - ``opd_valid``, ``dep_ing_valid`` and ``dep_egr_valid`` are 0,
       ``opd_thread`` is 0 and ``byp_sel`` is ``00``. The maps are at
       their reset values and the dependency history is empty.
   * - from edge E+2+k
     - Tile k's data outputs hold after the one load of "Outputs on idle
       slots and in reset", and the tail's with tile 7. ``pay_out`` keeps
       moving.
   * - release
     - The head and tile 0 leave reset first and tile k k edges later.
       ``par_ready`` and ``tm_ready`` rise only after tile 7 has left
       reset, 13 edges after ``rst_n`` rises (14 when it rises within a
       flop's setup window). The first slot is ingress.

PHVs in flight are either delivered or discarded. Per thread, the PHVs
delivered after ``rst_n`` falls are the oldest of those accepted before the
reset, in order, and the rest are discarded, including a PHV accepted at
edge E+1. None is delivered twice, and no PHV accepted before the reset
reaches a deparser after the reset has ended. Which PHVs fall on which side
depends on where they stand, and a testbench checks the rule rather than a
count. A PHV offered while ``par_ready`` is 0 is not taken, and the parser
keeps offering it.

A core reset does not touch the ``reg_clk`` side or the core side's
handshake flags. For a register access that overlaps it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - finished (done set) at edge E+1 or earlier
     - acknowledged normally, possibly while the core domain is in reset.
       A read returns the value from before the reset.
   * - write already issued (to a tile, INFO or an unmapped address)
     - not repeated, and the tile's reset leaves the register at its reset
       value. ``reg_ack`` rises once, 17 cycles after the issue as for any
       access, which can be while the core domain is still in reset.
   * - write not yet issued
     - carried out once after the reset, so the register keeps the written
       value. ``reg_ack`` rises once, after the reset ends.
   * - read not finished
     - sent again after the reset, returning the value after the reset
   * - request raised during the reset, or in the first ``reg_clk`` cycle
       after it
     - captured as usual, held until the core domain is out of reset, then
       carried out once

A write that overlaps a core reset thus leaves either the reset value or
the written value, and a read-back after ``reg_ack`` shows which. A read
returns either the value before the reset or the value after it. For an
access captured before ``rst_n`` rises, ``reg_ack`` rises by the eighth
``reg_clk`` edge after ``rst_n`` rises, or by the ninth when ``rst_n`` falls
again while the access is waiting out an earlier core reset. For one
captured later the normal timing applies.

Register port reset
-------------------

``reg_rst_n`` acts on the ``reg_clk`` side at the third or fourth
``reg_clk`` edge after it falls. ``reg_ack`` and ``reg_rdata`` go to 0 and
the captured request is dropped. While the port is in reset it captures no
request. The core side's handshake flags are reset through their own
synchronizer at the third or fourth ``clk`` edge after ``reg_rst_n`` falls,
and released three or four ``clk`` edges after it rises. An access that the
core side has issued (C4) when its flags reset is finished, so a write
reaches its tile and a read fills the read data register, but it is not
acknowledged. An access not yet issued is dropped. Apart from the cycle
between C3 and C4, an access waits for its issue only while the core domain
is in reset. An access in flight when ``reg_rst_n`` falls is thus carried
out once or not at all, and a read-back shows which.

After a short pulse the flags can be released before the ``reg_clk`` side
has acted, and a request that the ``reg_clk`` side takes in between is
dropped there when its reset acts. The core side therefore accepts no
request after its flags reset until it has seen, through a ``phv_sync``, the
``reg_clk`` side in reset and out of it again.

PHV traffic, the readies and the maps are not affected, apart from a write
that the core side had already issued. After ``reg_rst_n`` rises, a
``reg_req`` that is 1, whether raised in the first cycle after the release
or held through the reset, is captured by the eighth ``reg_clk`` edge and
completes as a new access. A requester that holds ``reg_req`` through the
reset therefore has its access carried out again, even if it was carried
out before the reset. A ``reg_req`` raised while ``reg_rst_n`` is low is
treated as one held through the reset. A requester that is reset with the
port may drop ``reg_req``, and change ``reg_we``, ``reg_addr`` and
``reg_wdata``, from the fall of ``reg_rst_n``. The request flag then falls at
the next ``reg_clk`` edge, and the core side drops the access or finishes it
unacknowledged as above, with the address and data captured at R0.

Both resets
-----------

At power-up both resets are asserted with both clocks running. Each domain
behaves as above, no access is pending, and every control output is known
once the reset has taken effect: ``par_ready``, ``tm_ready``, every valid
output and ``reg_ack`` are 0, ``opd_thread`` is 0 and ``byp_sel`` is
``00``.

The two resets may be asserted and released in any order. When they
overlap at other times, each domain again behaves as above, and an access
that is waiting for the end of a core reset when the handshake flags reset
is dropped.
