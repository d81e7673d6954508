Register port across short reset pulses
=======================================

Releases 1.0 and 1.1 carry a fault of the register port that a short ``reg_rst_n`` pulse
exposes. The core side's handshake flags are reset through their own synchronizer on ``clk``,
2.2 to 3 ns after the fall, and released three or four ``clk`` edges after the rise. The
``reg_clk`` side acts only at the third ``reg_clk`` edge after the fall (10 to 15 ns) and is
released four edges after the rise. After a pulse of a few ns the core side is therefore out of
reset again before the ``reg_clk`` side has acted.

Two cases show it, both at nominal clocks:

- A read of tile 7's ``src[0][8]`` (``0x8008``, holding 7), raised just after a ``reg_clk`` edge
  E1 that follows a 1 ns pulse, was taken by the request flag at E2, accepted by the core side and
  dropped at E3 by the late reset. ``pending`` stayed set, ``issue`` did not look at the
  synchronized request, and the access went out after its request had gone. The request was then
  captured again, the first access set ``done`` for it, the second issue cleared ``read_data``
  while ``done`` was high, and ``reg_ack`` rose with ``reg_rdata`` = 0.
- A write of ``0x798ADFED`` to ``0x803F`` waiting for a core reset, with a 0.36 ns port reset
  over it and a requester that let go of the bus once the port's reset had acted, was issued
  when the core came out of reset, with the address and data that the idle bus showed by then,
  because ``write_enable``, ``address`` and ``write_data`` loaded from the ports at every
  ``reg_clk`` edge. Tile 5's ``src[0][0]`` read 19 afterwards.

The bench had driven no ``reg_rst_n`` pulse shorter than three ``reg_clk`` cycles, and the
crossing check passed on reasons that this RTL did not meet, since the check judges structure and
leaves the data's stability to the bench.

The fix
-------

Three changes in ``rtl/phv_regport.v``, commit ``ab14565``:

- ``write_enable``, ``address`` and ``write_data`` load only as a request is captured, through
  a clock gate on ``reg_clk``, and hold until the next capture.
- ``pending``, ``issued``, ``issue`` and ``finish`` all require the synchronized request. An
  access whose request falls is dropped, or finished without ``done`` once issued, so a done flag
  belongs to the request that it acknowledges.
- The ``reg_clk`` side's reset crosses into ``clk`` through a ``phv_sync``. After their own reset
  the flags accept no request until they have seen the ``reg_clk`` side in reset and out of it
  again (``port_reset_seen``).

The flags still reset and release at the same ``clk`` edges, so their drain of 17 cycles after
the release ends before the first capture after a port reset, and the normal handshake (R5 to
R7), the bounds of a core reset and the capture by the eighth ``reg_clk`` edge stand.

The test
--------

The ``reg_reset`` run of the top testbench now also drives 0.4 and 1 ns pulses at five phases
against ``reg_clk`` and four against ``clk``, against a held read raised before the fall, inside
the pulse and in the first ``reg_clk`` cycle after the release (54 reads), and writes whose
requester drops ``reg_req`` and moves the bus at the fall or once the port's reset has acted,
some with ``rst_n`` over them as in the second case, and then reads back every map register of
every tile. The bench has twelve runs, the most that sign-off takes, so the test joined an
existing one. The run takes about 5 s more in the simulator.

===========================================  ====================================================
RTL                                          ``+test=reg_reset``
===========================================  ====================================================
before the fix (``1b4414f``)                 23 errors: 12 reads return 0 (for example ``read of
                                             8008 across a 1.0 ns port reset (lead 1.60 ns, raise
                                             2) gave 00000000, expected 00000007``), 11 writes land
                                             on the other register (``read of 6000 gave 00000013,
                                             expected 00000000``)
capture clock gate reverted alone            fails: ``read of 5000 gave 00000013, expected
                                             00000000`` and three more
request_sync taken out of the sequencing     fails: ``read of 503f gave 0000010d, expected
                                             00000000`` and one more
``port_reset_seen`` taken out of ``accept``  fails: ``read of 102c gave 0000000d, expected
                                             00000000`` and three more
the fix                                      passes at seeds 1 to 5; the other eleven runs pass
                                             with each RTL
===========================================  ====================================================

The second and third parts each drop the access of the first case on their own. They differ only
where a trial is placed on one edge, which the test does with one placement constant taken from
the RTL (a waiting access issues 14 ``clk`` edges after a mid-cycle rise of ``rst_n``) rather than
from the interface document.

Layouts and sign-off
--------------------

The build folder was empty, so both levels were built again at 8 threads from ``ab14565``'s
sources: the tile (R37), whose sources are those of release 1.1, came out as R35 did, and the top
(R38) from the mended RTL. The sign-off command then ran in the order that ``make signoff``
uses, by hand in the same build folder: the tile's whole sign-off (run 22) beside the top's
layout, the tile's IR at the eight alignments, the top's whole sign-off (run 23, with
``--record``, since its slack and cell area had moved past 2% of run 20's), and the project's
scripts. Before run 23, ``--only crossings,structure`` and ``--only equiv,slack,electrical``
runs in folders of their own passed on R38.

==================================  ==========================  ==========================
Figure                              Release 1.1 (runs 19, 20)   Mended (runs 22, 23)
==================================  ==========================  ==========================
tile sign-off                       OPEN on ``ir``, 27 passed   OPEN on ``ir``, 27 passed
tile setup / hold                   +40.6 / +0.9 ps             +40.6 / +0.9 ps
top sign-off                        OPEN on ``ir``, ``levels``  OPEN on ``ir``, ``levels``
top setup (SS) / hold (FF)          +12.3 / +8.2 ps             +29.1 / +8.1 ps
top worst slew                      0.235 ns                    0.238 ns
top clock slew, port registers      35.0 ps, 28.5 ps            36.8 ps, 19.0 ps
top synthesized / placed cells      9,795 / 37,051              9,803 / 40,531
top hold buffers                    11,519                      16,300
top cell area, wire                 4,549 um2, 587,944 um       4,741 um2, 581,924 um
power in all, top's own cells       277.09 mW, 26.4 mW          277.05 mW, 26.3 mW
top IR drop                         0.62% VDD, 0.69% VSS        0.70% VDD, 0.70% VSS
tile IR, worst alignment            3.03% VDD, 2.98% VSS        3.03% VDD, 2.98% VSS
sum of the two                      3.65% VDD, 3.67% VSS        3.73% VDD, 3.67% VSS
top mutants                         29/30, 20/20                29/30, 19/20
flat timing, worst setup / hold     +5.5 / +5.1 ps              +26.5 / +5.1 ps
skew across the hierarchy           54.3 ps                     47.9 ps
port registers from the mean, flat  34.4 ps (149 over 30 ps)    20.2 ps (none over 30 ps)
scan flops, all chains              65,908                      65,911
==================================  ==========================  ==========================

The scan shift simulation passes all 175 chains of R38 (the top's chain 173 now holds 345 flops
with the three new ones), and the four-state reset check passes at both levels. The report
excerpts are ``runs/excerpts/phv_tile_signoff_22.txt``, ``phv_top_signoff_23.txt``,
``flat_timing_skew_run23.txt`` and ``ir_sum_run23.txt``.

The top's VDD peak lies in the head's region again, now at ``clkbuf_leaf_13_clk`` (14.9, 76.4),
and VSS at ``clkbuf_leaf_20_clk`` (27.1, 126.9). The top's own power is the same, but 4,781 more
hold buffers stand in it: hold repair after global routing stopped at its cap of 10,321 as
before, and the ECO stage's first round then put 5,860 hold buffers on the paths below its 9 ps
margin, starting at a scan input of the head's skids (``u_head.skid_entry[3].slice[10].data[20]``,
2.7 ps short of the margin); where the rest went was not counted. The hold buffers draw 5.58 mW against 4.35 mW at top
run 12 (``checks/power_breakdown.py --level top``). Where the hold buffers of R36 stood, and why
this netlist needed more, was not analysed, since R36's logs were lost with the machine.

The new control-mutant survivor is ``u_regport.issued`` held at 1 inside ``finish``. The count
runs without an issued access only in the drain after a port reset, and a request can stand then
only if the ``reg_clk`` side took it before its own reset acted. That reset drops the request and
holds ``reg_ack`` low before the done flag could cross, so the mutant changes nothing at the
ports at the specified clocks, and no test was found that catches it. The design was not changed
for it.

Run 23 wrote the top's figure record rather than comparing it. The release-1.2 release run then
built both layouts again byte for byte and compared it (top run 25, ``record`` 20 of 20; see
*Release 1.2*). Not run: a design review of the fix.
