First route and first sign-off of the tile
==========================================

The tile went through the clock tree, routing and GDS at 59% utilization with no router marker
after 36 s of detailed routing (R1). The first full sign-off of that layout passed 23 checks, among
them the bench, coverage (100% of lines and branches), mutants (29 of 30 and 19 of 20), gate
simulation, equivalence with the synthesized netlist and with the RTL, crossings, LVS, routing,
electrical limits, the clock checks and the constraint checks. Four failed::

    FAIL  structure  26 constant outputs ... cfg_rdata[10] ...; 26 unread inputs ... cfg_wdata[10] ...
    FAIL  slack      hold/func/FF: -0.00341 ns, phv_in_data[388] to in[12].value[4]; 296 of 15473 endpoints miss
    FAIL  drc        rule/V0.M1.AUX.3: 1 at (28.20, 43.60) in phv_tile; stock blocks have none
    ERROR record     runs/signoff.csv has no row for phv_tile

The map words use bits 8 and 4:0 only, so the other read-back bits are 0 and the other write bits
are not read, by the specification. They are now listed under ``[[allow]]`` with that reason.

The hold misses were all at the fast corner: the flow repaired hold at the slow corner alone. Every
stage from the clock tree on now loads the slow and the fast libraries together, so hold repair
sees both; the tile's worst hold after the tree went from -3.4 ps at FF (sign-off) to +6.0 ps (the
flow's own margin) at both corners.

The DRC marker sits in an ``OR2x2`` cell whose M1 pin the router widened beside a V0 cut. It
stays listed in ``signoff/pending`` until the next layout shows whether it comes back.

The IR check of this run fed the tile over all its M6 pins (0.47%, 2.98 mV at 17.0 mW of virus
power), which is not the specification's feed. The configuration now feeds the tile at its M6
straps under the top's bump squares, at the copy with the fewest feed points of one rail.

=============  ==========  ==========
Figure         Run R1      Limit
=============  ==========  ==========
utilization    59.5%       60%
power          17.0 mW     (virus)
IR, pin feed   0.47%       1.8%
hold, FF       -3.4 ps     0
router marks   0           0
=============  ==========  ==========
