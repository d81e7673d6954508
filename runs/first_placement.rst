First placement
===============

The first placement of the top (P1) missed setup by 191 ps on 1,300 endpoints. All but six were
``scan_en`` reaching the tail's scan flops and the tiles' ``scan_en`` pins across the die within
one core cycle. The flow times a single mode in which ``scan_en`` is left free, so that repair
sees the shift paths too, but the core clock then stands in for the 10 ns shift clock. The flow's
constraints now give paths from ``scan_en`` and the scan inputs, and to the scan outputs, 13 core
cycles for setup. No sign-off mode reads this: func holds ``scan_en`` at 0 and shift times the
scan ports at 10 ns. The top's own scan ports were also spread along the south edge so that each
chain ends near its strip of flops.

The second placement (P2) missed by 22 ps on one path::

    u_tile_7/pay_out[2] (phv_tile)   411.2   slew 182.7
    rebuffer7786/Y (BUFx3)            474.0
    pay_out[2] (out)                  481.7   required 459.4   slack -22.3

The tile drove its output from a small cell far from the pin. Every port now gets a buffer at
placement (``buffer_ports``), and the scan stitch gives each scan port a buffer of its own, which
sign-off also asks for. The tile's core was then sized for the final area (1.36 times the
synthesized area over 60%), which put the placed tile at 56% (P3).

=======  ============  ============  ============
Run      top WNS       top TNS       tile WNS
=======  ============  ============  ============
P1       -191.5        -80,146       0
P2       -22.3         -22.3         0
P3       0             0             0
=======  ============  ============  ============

Hold was not judged at placement, since the clocks are still ideal.
