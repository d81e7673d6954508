Tile IR drop at the bump feed
=============================

The tile's second sign-off (the tile at commit ``4b8d265``) fed the tile the way the specification
asks: at its own M6 straps under the top's bump squares, for the copy fed at the fewest points of
one rail. Every check passed but the static drop::

    FAIL  ir  drop/VDD: 16.433 % (at most 1.8), 104 mV at output3423 (80.865, 52.11)
              drop/VSS: 15.011 % (at most 1.8), 94.6 mV at output3289 (81.027, 97.74)
              static, with ideal supplies: VDD at the 70 points of power.sources; VSS at the 39 points

The virus run draws 38.8 mW, about twice the plan's estimate, so 61 mA cross the tile. On that
copy the squares of one bump column cover x = 32 to 52 um of the tile, and the worst cells sit at
the east edge, 30 um across and up to 40 um along from the nearest feed. The sign-off takes 0.46
ohm a square for M5 and 0.38 for M6, so the 0.12 um M5 straps are 3.9 ohm/um and carried the
current along the tile's height badly.

We widened the tile's straps to the widths the technology allows next: M5 to 0.504 um and M6 to
0.544 um, at the same 5.4 um pitch (M5 from 4% to 19% of its tracks, M6 from 11% to 20%), and
checked the layout and the drop in a build of its own (``--only power,ir`` on the same workload).

=====================  ==============  ==============================
Figure                 Straps before   Straps after
=====================  ==============  ==============================
drop VDD               16.43%          3.66%
drop VSS               15.01%          3.51%
worst VDD point        east edge       west edge, clock root buffer
router markers         0               0
tile setup (flow)      +29.1 ps        +37.9 ps
=====================  ==============  ==============================

The wider straps cost no routing, since the tile routes with room to spare. The tile's third
sign-off, on the layout built with them, fed the copy that is now worst fed (``u_tile_6``, 51
VSS points, since the wider tile moved every copy) and passed every check but the drop::

    OPEN  ir  drop/VDD: 6.0644 % (at most 1.8), 38.2 mV at output2846 (82.215, 50.49)
              drop/VSS: 5.4879 % (at most 1.8), 34.6 mV at clkbuf_0__07758_ (75.492, 107.46)

The drop on the worst-fed copy is over three times the tile's share.

As a third attempt we halved the M5 strap pitch to 2.7 um at the same 0.504 um width, which puts
37% of M5 on the supply, in a build of its own. Global routing no longer closed::

    [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 140%
    near (67.3, 49.0) um ... it is unlikely to close
    [ERROR GRT-0116] Global routing finished with congestion.

The crowded area is the crossbar, whose operand columns run on M2 to M5. So the tile's own M5
and M6 cannot reach the 1.8% share at this feed: the drop stays listed with its best figure,
the committed 5.4 um pitch, and its cause. Of the tile's eight bump alignments only the worst-fed
copy was run with the sign-off; the other seven were not.

The top
-------

The top's second sign-off (layout of commit ``6735fa0``) fed the top at its M9 pieces inside the
bump squares and found 1.05% on VDD and 1.36% on VSS against its 0.6% share, worst at the head's
clock buffers at the west end. The top's own M5 and M6 straps over the head, tail and margins
were the tile's first, thin ones. Widened the same way (0.504 and 0.544 um), the drop on that
layout fell to 0.76% and 0.94% (``--only power,ir``), still over the share::

    fail drop/VDD: 0.75635 % (at most 0.6), 4.77 mV at clkbuf_0__14926_ (10.638, 80.73)
    fail drop/VSS: 0.9446 % (at most 0.6), 5.95 mV at clkbuf_0__14944_ (36.396, 131.22)

Both runs counted the tiles by their Liberty alone, because no run of the tile had yet judged the
tile's final GDS, so the top's drop is an estimate that leaves out the tiles' own current.
