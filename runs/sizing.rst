Sizing the tile
===============

The first synthesis of the full RTL (tile at ``NUM_COLUMNS`` = 16, slow corner, LVT, registers
kept) gave far fewer cells than the 37,000 per tile that the requirements estimate.

=========================  ===========  ===========
Tile                       16 columns   18 columns
=========================  ===========  ===========
cells                      23,555       24,704
registers                  7,447        7,603
area (um2)                 3,759        3,971
estimated slack (ps)       +50          +44
=========================  ===========  ===========

Two more columns add about 580 cells each, so no value in the accepted range (4 to 18) comes near
37,000. We set ``NUM_COLUMNS`` to 18, the nearest, and the specification now states the planned
size as measured rather than padding the tile. The crossbar is a one-hot AND-OR of 20 inputs per
bit, which maps to about 13 cells per operand bit, and the seven PHV register stages are about 4,500
of the registers. The estimate of 37,000 is reached neither by the logic nor by the flops.

The top's own logic came to 9,796 cells (5,050 registers) against the estimate of 24,000, after
the read-back chain was cut to the six bits that tiles return. Most of it is the head's skids
(2,560 flops) and output register, and the tail's two deparser registers.

Both counts are far under the locked ceilings (74,000 and 48,000), which are twice the estimates.
