Runs
====

One line per run that reached a stage, newest last. Slacks are in ps at the slow corner (SS, 0.63 V,
100 C) in the flow's own timing, with 5% derates and the locked uncertainty; hold is the worst
hold slack; area is the standard-cell area in um2 as the flow reports it (tiles included at the
top). From R2 on, slacks are the worse of the slow and fast corners on extracted wires after the
ECO stage. Sign-off runs (SO) give the sign-off command's own figures. A record of each run that
decided something is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 8 10 8 10 8 10 18

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - tile
     - synthesis, 16 columns
     - (est.) +50
     -
     -
     -
     -
     - 3,759
     - `Sizing <sizing.rst>`_
   * - S2
     - tile
     - synthesis, 18 columns
     - (est.) +44
     -
     -
     -
     -
     - 3,971
     - `Sizing <sizing.rst>`_
   * - P1
     - top
     - placement
     - -191.5
     - -80,146
     - -7.8 (ideal)
     -
     -
     - 63,904 (with tiles)
     - `First placement <first_placement.rst>`_
   * - P2
     - top
     - placement
     - -22.3
     - -22.3
     - -8.1 (ideal)
     -
     -
     - 66,987 (with tiles)
     - `First placement <first_placement.rst>`_
   * - P3
     - tile
     - placement
     - 0 (met)
     - 0
     - +9.6 (ideal)
     -
     -
     - 5,005 (56%)
     - `First placement <first_placement.rst>`_
   * - P3
     - top
     - placement
     - 0 (met)
     - 0
     - +10.5 (ideal)
     -
     -
     - 79,038 (with tiles)
     - `First placement <first_placement.rst>`_
   * - R1
     - tile
     - detailed route
     - 0 (met)
     - 0
     - +13.3
     - 0
     - 0
     - 5,326 (59%)
     - `First route <first_route.rst>`_
   * - SO1
     - tile
     - sign-off
     - +28 (flow)
     - 0
     - -3.4 (FF)
     -
     - 1
     - 5,314 (59.5%)
     - `First route <first_route.rst>`_
   * - R2
     - tile
     - ECO, final
     - +29.1
     - 0
     - +3.0
     - 0
     - 0
     - 5,621
     - `First route <first_route.rst>`_
   * - R2
     - top
     - ECO, final
     - +7.8
     - 0
     - +2.6
     - 0
     - 0
     - 80,032
     - `Top sign-off <top_signoff.rst>`_
   * - SO2
     - tile
     - sign-off (commit 4b8d265)
     - +33.1
     - 0
     - +3.5
     -
     - 0
     - 5,578 (62.4%)
     - `IR at the bump feed <ir_straps.rst>`_
   * - SO1
     - top
     - sign-off, stopped after IR
     - met (42 of 42)
     -
     - met
     -
     -
     -
     - `Top sign-off <top_signoff.rst>`_
   * - R3
     - tile
     - ECO, final, wide straps
     - +17.7
     - 0
     - +4.1
     - 0
     - 0
     - 5,676
     - `IR at the bump feed <ir_straps.rst>`_
   * - R3
     - top
     - ECO, final
     - +55.2
     - 0
     - +2.5
     - 0
     - 0
     - 81,995
     - `Top sign-off <top_signoff.rst>`_
   * - SO2
     - top
     - sign-off (layout of 6735fa0)
     - +59.4
     - 0
     - +2.7
     -
     - 0
     - 4,299 (own cells)
     - `Top sign-off <top_signoff.rst>`_
   * - R4
     - top
     - ECO, final, wide top straps
     - +51.5
     - 0
     - +6.2
     - 0
     - 0
     - 82,433
     - `IR at the bump feed <ir_straps.rst>`_
   * - SO3
     - tile
     - sign-off (tile of 6735fa0)
     - +12.2
     - 0
     - +4.3
     -
     - 0
     - 5,633 (61.2%)
     - `IR at the bump feed <ir_straps.rst>`_
   * - R5
     - tile
     - global route, 2.7 um M5 pitch
     -
     -
     -
     - 25% of the die
     -
     -
     - `IR at the bump feed <ir_straps.rst>`_
   * - R6
     - tile
     - ECO, M6 trunks under the bump rows (T2)
     - +33.9
     - 0
     - +3.5
     - 0 (19.3% of the die over 100%)
     - 0
     - 5,328 (57.5%)
     - `Tile grid <tile_grid.rst>`_
   * - R7
     - tile
     - detailed route, placement density 0.60 (T3)
     - +18.5
     - 0
     - +5.7
     - 0 (17.8% over 100%)
     - 0
     -
     - `Tile grid <tile_grid.rst>`_
   * - R8
     - tile
     - detailed route, 0.696 um M5 risers (T4)
     -
     -
     -
     - 0 (22.9% over 100%)
     - 209, stopped
     -
     - `Tile grid <tile_grid.rst>`_
   * - SO4
     - tile
     - sign-off (tile of c55b683)
     - +38.7
     - 0
     - +1.0
     -
     - 1 (V0.M1.AUX.3)
     - 5,285 (57.0%)
     - `Tile grid <tile_grid.rst>`_
   * - SO5
     - tile
     - sign-off (tile of d6572f0)
     - +38.7
     - 0
     - +1.0
     -
     - 0
     - 5,285 (57.0%)
     - `Top on the new tile <top_rebuild.rst>`_
   * - R9
     - top
     - ECO, hold with delay cells
     - +10.2
     - 0
     - -12.5
     - 0
     - 9
     - 81,922
     - `Top on the new tile <top_rebuild.rst>`_
   * - R10
     - top
     - ECO, hold with buffers, old tile views
     - +44.7
     - 0
     - +2.1
     - 0
     - 0
     - 81,954
     - `Top on the new tile <top_rebuild.rst>`_
   * - R11
     - top
     - ECO, new tile views, default hold cap
     -
     -
     - -56.2
     - 0
     - 1 after routing
     -
     - `Top on the new tile <top_rebuild.rst>`_
   * - R12
     - top
     - ECO, hold cap 40% after global routing
     - +39.4
     - 0
     - +2.6
     - 0
     - 0
     - 82,598
     - `Top on the new tile <top_rebuild.rst>`_
   * - SO3
     - top
     - sign-off (top of f49ed07), stopped after the slack check
     -
     -
     - -1.7
     -
     -
     -
     - `Top on the new tile <top_rebuild.rst>`_
   * - R13
     - top
     - ECO, 6 ps hold margin
     - +39.4
     - 0
     - +7.1
     - 0
     - 0
     - 82,617
     - `Top on the new tile <top_rebuild.rst>`_
   * - SO4
     - top
     - sign-off (top of f68fad5)
     - +49.5
     - 0
     - +0.7
     -
     - 0
     - 4,920 (own cells)
     - `Top on the new tile <top_rebuild.rst>`_, `IR sum <ir_sum.rst>`_
   * - R14
     - top
     - ECO, final, M9 over the whole die
     - +39.3
     - 0
     - +6.5
     - 0
     - 0
     - 82,610
     - `M9 over the whole top <top_grid.rst>`_
   * - R15
     - top
     - ECO, final, skid gates and M9 mesh
     - +46.4
     - 0
     - +6.1
     - 0
     - 0
     - 82,154
     - `Hold across the hierarchy <flat_hold.rst>`_
   * - SO6
     - tile
     - sign-off, release run (commit 20c1531)
     - +38.7
     - 0
     - +1.0
     -
     - 0
     - 5,285 (57.0%)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO5
     - top
     - sign-off, release run (commit 20c1531), failed clock slew
     - +35.5
     - 0
     - +6.2
     -
     - 0
     - 4,458 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - R16
     - top
     - ECO, final, skid gates ICGx5 (commit 6dcfbd8)
     - +21.3
     - 0
     - +6.2
     - 0
     - 0
     - 82,335
     - `Hold across the hierarchy <flat_hold.rst>`_
   * - R17
     - top
     - ECO, final, skid gates ICGx6p67DC (commit 75c331e)
     - +11.6
     - 0
     - +7.2
     - 0
     - 0
     - 82,338
     - `Release 1.0 <release_1_0.rst>`_
   * - SO6
     - top
     - sign-off, release (commit 75c331e), record rows missing
     - +26.8
     - 0
     - +0.1
     -
     - 0
     - 4,642 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO7
     - top
     - sign-off with --record, same build
     - +26.8
     - 0
     - +0.1
     -
     - 0
     - 4,642 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - R18
     - top
     - ECO, final, head's inputs repaired 5 ps early (commit 377b473)
     - +15.2
     - 0
     - +6.2
     - 0
     - 0
     - 82,365
     - `Hold across the hierarchy <flat_hold.rst>`_
   * - SO7
     - tile
     - sign-off, release of commit 49cef10 (make signoff, clean clone)
     - +38.7
     - 0
     - +1.0
     -
     - 0
     - 5,285 (57.0%)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO8
     - top
     - sign-off, release of commit 49cef10 (same run)
     - +30.5
     - 0
     - +0.1
     -
     - 0
     - 4,669 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - R19
     - tile
     - ECO, final, ``_08001_`` routed again from M2 up (commit 6932f6b)
     - +33.9
     - 0
     - +3.5
     - 0
     - 0
     - 5,328
     - `Release 1.0 <release_1_0.rst>`_
   * - R20
     - top
     - ECO, final, on the tile of R19
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 82,578
     - `Release 1.0 <release_1_0.rst>`_
   * - SO8
     - tile
     - sign-off, release 1.0 (make signoff, clean clone of 84e70e4)
     - +38.7
     - 0
     - +1.0
     -
     - 0
     - 5,285 (57.0%)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO9
     - top
     - sign-off, release 1.0 (same run); record failed, figures recorded again
     - +15.0
     - 0
     - +6.7
     -
     - 0
     - 4,882 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO9
     - tile
     - sign-off, release 1.0 (make signoff, clean clone of e62983a, the tag); layouts
       bit-identical to SO8's
     - +38.7
     - 0
     - +1.0
     -
     - 0
     - 5,285 (57.0%)
     - `Release 1.0 <release_1_0.rst>`_
   * - SO10
     - top
     - sign-off, release 1.0 (same run); record passed
     - +15.0
     - 0
     - +6.7
     -
     - 0
     - 4,882 (own cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - R21
     - tile
     - ECO, final, PHV wait as five rotating entries (cut a)
     - +33.2
     - 0
     - +6.3
     - not kept
     - 0
     - 5,512
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R22
     - tile
     - ECO, final, no port buffer on ``opd``, ``byp_sel``, ``cfg_rdata`` (cut b)
     - +29.6
     - 0
     - +5.8
     - 4
     - 0
     - 5,442
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R23
     - tile
     - ECO, final, tree stage on M5 wire values, ``res_data`` flow margin
     - +28.4
     - 0
     - +2.8
     - 1
     - 0
     - 5,384
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R24
     - tile
     - ECO, final, gated clock roots BUFx6f or BUFx4 (cut c)
     - +34.0
     - 0
     - +3.0
     - not kept
     - 0
     - 5,345
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R25
     - top
     - ECO, final, on R23's tile, hold repaired after global routing only (cut d)
     - +10.1
     - 0
     - +6.2
     - 1
     - 0
     - 80,913
     - `Hold buffers of the top <top_hold.rst>`_
   * - R26
     - tile
     - ECO, final, outline set by the bump rows (83.59 x 116.10 um)
     - +23.1
     - 0
     - +2.2
     - 1
     - 0
     - 5,352
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R27
     - top
     - ECO, final, on R26's tile, with the gated clock roots resized at the top too; hold repair stopped at its cap
     - +9.1
     - 0
     - -41.3
     - 2
     - 0
     - 82,310
     - `Hold buffers of the top <top_hold.rst>`_
   * - R28
     - top
     - ECO, final, on R26's tile, the top's gated clock roots kept
     - +4.4
     - 0
     - +2.8
     - 1
     - 0
     - 82,328
     - `Hold buffers of the top <top_hold.rst>`_
   * - SO10
     - tile
     - sign-off, whole, on R26 (commit 5e1d59a); clock slew 72.6 ps at TT on one PHV entry's 32 registers, so FAIL on ``clocks``; IR 3.25% VDD, 2.46% VSS on ``u_tile_6``
     - +28.3
     - 0
     - +1.3
     - 
     - 0
     - 5,309 (57.2%)
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R29
     - tile
     - ECO, final, R26 with 0.6 um M5 risers (experiment); IR 2.62% VDD, 2.36% VSS on ``u_tile_6``
     - +35.4
     - 0
     - +2.1
     - 2
     - 0
     - 5,392
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R30
     - tile
     - ECO, final, 0.6 um M5 risers, the PHV entries' clock roots kept at BUFx12f
     - +36.7
     - 0
     - +2.8
     - 1
     - 0
     - 5,427
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - R31
     - top
     - ECO, final, on R30's tile
     - +5.4
     - 0
     - +7.4
     - 3
     - 0
     - 82,213
     - `Hold buffers of the top <top_hold.rst>`_
   * - SO11
     - tile
     - sign-off, whole, on R30 (commit 0a500f7); OPEN on ``ir`` alone; IR 2.60% VDD, 2.36% VSS on ``u_tile_6``
     - +33.1
     - 0
     - +4.6
     - 
     - 0
     - 5,383 (58.0%)
     - `Virus power cuts of release 1.1 <virus_cuts.rst>`_
   * - SO12
     - top
     - sign-off, placement, size, routing, parasitics, slack, power and IR only, on R31; OPEN on ``ir`` (0.61% VDD, 0.82% VSS)
     - +10.4
     - 0
     - +6.9
     - 
     - 
     - 4,466 (own cells)
     - `Hold buffers of the top <top_hold.rst>`_
   * - SO13
     - tile
     - sign-off, whole, on R30 with the configuration naming ``u_tile_5``; its reports were lost with the build machine before they were recorded, so no figure of it is given
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R32
     - top
     - ECO, final, on R30's tile, with the head's inputs timed 15 ps later in the flow and 2 um M8 and M9 straps on a 6 um pitch; 12,730 hold buffers
     - +1.1
     - 0
     - +6.5
     - 
     - 0
     - 82,080
     - `Hold buffers of the top <top_hold.rst>`_
   * - SO14
     - top
     - sign-off, placement to IR, on R32; slack passes; IR did not run, since the feed points still stood on the old M9 straps (regenerated at ``a257ae6``)
     - +12.0
     - 0
     - +4.7
     - 
     - 
     - 4,333 (own cells)
     - `M9 over the whole top <top_grid.rst>`_
   * - SO15
     - tile
     - release-run attempt on a clean clone of ``d9f068e``: sign-off, whole, on R30 rebuilt; OPEN on ``ir`` alone (3.06% VDD on ``u_tile_5``, 2.72% VSS), 27 passed, record 19 of 19
     - +33.1
     - 0
     - +4.6
     - 
     - 0
     - 5,383 (58.0%)
     - `Release 1.1 <release_1_1.rst>`_
   * - SO16
     - top
     - release-run attempt on a clean clone of ``d9f068e``, on R32 rebuilt: 18 checks passed up to power; ``electrical`` FAILED (3 pins over 0.32 ns at SS, worst 0.330 ns, on one net from ``u_tile_7/phv_out_data[118]`` to the tail); the run was killed by the machine's memory during ``ir``
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.1 <release_1_1.rst>`_
   * - R33
     - tile
     - ECO, final, with the east outputs loaded at 24 fF in the flow (no driver changed at placement); release-run attempt at ``2e3afad``
     - +33.3
     - 0
     - +2.7
     - 
     - 0
     - 5,393
     - `Release 1.1 <release_1_1.rst>`_
   * - R34
     - top
     - ECO, final, on R33's tile; release-run attempt at ``2e3afad``; 12,776 hold buffers; the first ECO round put 1,659 buffers on 1,658 nets for slew
     - +0.8
     - 0
     - +5.8
     - 
     - 0
     - 82,397
     - `Release 1.1 <release_1_1.rst>`_
   * - SO17
     - tile
     - release-run attempt on a clean clone of ``2e3afad``: sign-off, whole, on R33; OPEN on ``ir`` alone (3.03% VDD, 2.78% VSS at ``u_tile_5``'s alignment), 27 passed, record 19 of 19
     - +41.0
     - 0
     - +0.2
     - 
     - 0
     - 5,350 (57.7%)
     - `Release 1.1 <release_1_1.rst>`_
   * - SO18
     - top
     - release-run attempt on a clean clone of ``2e3afad``, on R34: ``slack`` FAILED (hold at FF -6.7 ps on 113 scan inputs into the tiles), ``electrical`` passed (worst slew 0.235 ns), IR 0.61% VDD and 0.65% VSS; stopped during DRC and the timing audit
     - 
     - 
     - -6.7
     - 
     - 
     - 
     - `Hold buffers of the top <top_hold.rst>`_
   * - R35
     - tile
     - ECO, final, with the constraints read on extracted wires in the ECO stage; release run at ``926f64c``
     - +37.0
     - 0
     - +2.1
     - 
     - 0
     - 5,393
     - `Release 1.1 <release_1_1.rst>`_
   * - R36
     - top
     - ECO, final, on R35's tile, constraints read on extracted wires and 9 ps of hold kept in hand; release run at ``926f64c``; 11,519 hold buffers
     - +1.1
     - 0
     - +9.1
     - 
     - 0
     - 82,296
     - `Release 1.1 <release_1_1.rst>`_
   * - SO19
     - tile
     - release run on a clean clone of ``926f64c``: sign-off, whole, on R35; OPEN on ``ir`` alone (3.03% VDD, 2.78% VSS at ``u_tile_5``'s alignment), 27 passed, record 19 of 19
     - +40.6
     - 0
     - +0.9
     - 
     - 0
     - 5,350 (57.7%)
     - `Release 1.1 <release_1_1.rst>`_
   * - SO20
     - top
     - release run on a clean clone of ``926f64c``: sign-off, whole, on R36; FAIL on ``record`` alone (cell area and wire past 2% of run 14's), open ``ir`` (0.62% VDD, 0.69% VSS) and ``levels``, 27 passed
     - +12.3
     - 0
     - +8.2
     - 
     - 0
     - 4,549 (own cells)
     - `Release 1.1 <release_1_1.rst>`_
   * - SO21
     - top
     - sign-off, whole, on R36 in the release run's build folder, from ``1c731b6`` with runs 19 and 20 recorded; OPEN on ``ir`` and ``levels``, 28 passed, record 20 of 20
     - +12.3
     - 0
     - +8.2
     - 
     - 0
     - 4,549 (own cells)
     - `Release 1.1 <release_1_1.rst>`_
   * - R37
     - tile
     - ECO, final, the tile rebuilt in an empty build folder from ``ab14565``, whose tile sources are release 1.1's; the same figures and pictures as R35
     - +37.0
     - 0
     - +2.1
     - 
     - 0
     - 5,393
     - `Register port across short reset pulses <register_port_reset.rst>`_
   * - R38
     - top
     - ECO, final, on R37's tile, from ``ab14565`` with the register port mended; 16,300 hold buffers (hold repair after global routing stopped at its cap, and the ECO stage's first round put in 5,860)
     - +9.7
     - 0
     - +9.0
     - 
     - 0
     - 82,488
     - `Register port across short reset pulses <register_port_reset.rst>`_
   * - SO22
     - tile
     - sign-off, whole, on R37; OPEN on ``ir`` alone (3.03% VDD, 2.78% VSS at ``u_tile_5``'s alignment), 27 passed, record 19 of 19, every figure as in run 19
     - +40.6
     - 0
     - +0.9
     - 
     - 0
     - 5,350 (58.1%)
     - `Register port across short reset pulses <register_port_reset.rst>`_
   * - SO23
     - top
     - sign-off, whole, with ``--record``, on R38; OPEN on ``ir`` (0.70% VDD, 0.70% VSS) and ``levels``, 27 passed, record written; control mutants 19 of 20
     - +29.1
     - 0
     - +8.1
     - 
     - 0
     - 4,741 (own cells)
     - `Register port across short reset pulses <register_port_reset.rst>`_
   * - SO24
     - tile
     - release run on a clean clone of ``d7cd3f5``: sign-off, whole, on R37 rebuilt byte for byte; OPEN on ``ir`` alone (3.03% VDD, 2.78% VSS at ``u_tile_5``'s alignment), 27 passed, record 19 of 19
     - +40.6
     - 0
     - +0.9
     - 
     - 0
     - 5,350 (58.1%)
     - `Release 1.2 <release_1_2.rst>`_
   * - SO25
     - top
     - release run on a clean clone of ``d7cd3f5``: sign-off, whole, on R38 rebuilt byte for byte; OPEN on ``ir`` (0.70% VDD, 0.70% VSS) and ``levels``, 28 passed, record 20 of 20
     - +29.1
     - 0
     - +8.1
     - 
     - 0
     - 4,741 (own cells)
     - `Release 1.2 <release_1_2.rst>`_
   * - R39
     - top
     - ECO, final, trial on R38's tree: hold cap after global routing 60%; 20,383 hold buffers (14,301 at global route, 5,966 in the ECO); not kept
     - +7.2
     - 0
     - +8.4
     - 
     - 0
     - 
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - R40
     - top
     - ECO, final, trial on R38's route: ECO without its slew repair, a test of the cause; 12,760 hold buffers; not kept
     - +9.0
     - 0
     - +4.8
     - 
     - 0
     - 
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - R41
     - top
     - ECO, final, trial on R38's route: the ECO pads only the ends that miss its margin; 10,499 hold buffers; not kept
     - +9.1
     - 0
     - +4.8
     - 
     - 0
     - 
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - R42
     - both
     - ECO, final, trial: both stages pad only missed ends at both levels, which changed the tile and so the top from its floorplan; 6,575 hold buffers in the top; not kept
     - +15.6
     - 0
     - +5.6
     - 
     - 0
     - 81,685
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - R43
     - top
     - ECO, final, on R37's tile and R38's tree, from ``4a450c0``: both stages pad only missed ends at the top; 8,897 hold buffers (8,261 at global route, 636 in the ECO)
     - +5.3
     - 0
     - +7.6
     - 
     - 0
     - 81,868
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - SO26
     - top
     - sign-off, ``--only slack,electrical,power,ir``, on R42 with its own tile views; IR 0.587% VDD, 0.610% VSS with the tiles at their Liberty power only
     - +32.6
     - 0
     - +4.9
     - 
     - 
     - 
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - SO27
     - top
     - sign-off, ``--only slack,electrical,power,ir``, on R43; IR 0.650% VDD, 0.654% VSS with the tiles at their Liberty power only; top's own power 23.17 mW
     - +25.0
     - 0
     - +5.0
     - 
     - 
     - 
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - SO28
     - top
     - sign-off, whole, with ``--record``, on R43 at ``4a450c0``; OPEN on ``ir`` (0.68% VDD, 0.67% VSS) and ``levels``, 27 passed, record written; top's own power 23.2 mW (273.91 mW in all); then ``make ir-sum`` (3.71% VDD, 3.65% VSS), flat timing, skew, scan shift and ``make handoff-check`` (all passed but ``ir_sum``)
     - +25.0
     - 0
     - +5.0
     - 
     - 0
     - 4,121 (own cells)
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - SO29
     - top
     - sign-off, whole, on R43 at ``8e6ca65`` (the main build folder, its own output folder), beside CI; OPEN on ``ir`` (0.68% VDD, 0.67% VSS) and ``levels``, 28 passed, record 20 of 20 against run 28's figures
     - +25.0
     - 0
     - +5.0
     - 
     - 0
     - 4,121 (own cells)
     - `Hold padding of the top <top_hold_padding.rst>`_
   * - R44
     - top
     - ECO, final, from ``367b339``: R43's flow with the top's M5 pairs at 2.7 um; 8,975 hold buffers
     - +0.6
     - 0
     - +8.6
     - 1
     - 0
     - 82,104
     - `M9 over the whole top <top_grid.rst>`_
   * - R45
     - top
     - ECO, final, trial: M5 pairs 0.216 um wide at 2.7 um; 7,971 hold buffers; not kept
     - +1.7
     - 0
     - +0.5
     - not read
     - 0
     - 81,634
     - `M9 over the whole top <top_grid.rst>`_
   * - R46
     - top
     - ECO, final, from ``d387d79``: R44 with three sets of M7 pairs over the tile row; 10,110 hold buffers
     - +6.2
     - 0
     - +9.0
     - 2
     - 0
     - 82,253
     - `M9 over the whole top <top_grid.rst>`_
   * - SO30
     - tile
     - sign-off, whole, on R37's tile built again from ``1a985ec`` on a new machine; OPEN on ``ir``, 27 passed, every figure as tile run 24 (31.342 mW); then one ``--only power,ir`` run per copy (3.03% VDD at ``u_tile_5``, 2.98% VSS at ``u_tile_0``, as before)
     - +40.6
     - 0
     - +0.9
     - 
     - 0
     - 5,350
     - `M9 over the whole top <top_grid.rst>`_
   * - SO31
     - top
     - sign-off, ``--only power,ir``, on R43 built again from ``1a985ec`` (8,897 hold buffers, as before); IR 0.650% VDD, 0.654% VSS with the tiles at their Liberty power only, as run 27
     - 
     - 
     - 
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO32
     - top
     - sign-off, ``--only slack,power,ir``, on R44; IR 0.432% VDD (tail), 0.537% VSS (head) with the tiles at their Liberty power only; top's own power 25.40 mW
     - +14.4
     - 0
     - +3.8
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO33
     - top
     - sign-off, ``--only slack,power,ir``, on R45; IR 0.517% VDD, 0.640% VSS with the tiles at their Liberty power only; top's own power 21.08 mW
     - +22.4
     - 0
     - +1.1
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO34
     - top
     - sign-off, whole, on R44 at ``367b339`` without the top's ``ir`` row in ``signoff/pending``; stopped after ``ir`` failed: 0.607% VDD, 0.650% VSS, both over ``u_tile_3``
     - 
     - 
     - 
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO35
     - top
     - sign-off, whole, with ``--record``, on R44 at ``367b339`` with the ``ir`` row again; OPEN on ``ir`` (0.61% VDD, 0.65% VSS) and ``levels``, 27 passed, record written
     - +14.4
     - 0
     - +3.8
     - 
     - 0
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO36
     - top
     - sign-off, ``--only power,ir`` with ``runs/top_tiles_power.toml``, on R44: 0.6073% VDD, 0.64968% VSS, as run 35 to the last digit
     - 
     - 
     - 
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO37
     - top
     - sign-off, ``--only slack,power,ir`` with ``runs/top_tiles_power.toml``, on R46: 0.587% VDD, 0.611% VSS over ``u_tile_3``; 277.71 mW in all
     - +24.2
     - 0
     - +5.4
     - 
     - 
     - 
     - `M9 over the whole top <top_grid.rst>`_
   * - SO38
     - top
     - sign-off, whole, with ``--record``, on R46 at ``d387d79``; OPEN on ``ir`` (VDD 0.587% passes, VSS 0.611%) and ``levels``, 27 passed, record written; 277.71 mW in all; then ``make ir-sum`` (3.62% VDD, 3.59% VSS), flat timing, skew, SLVT, scan shift, reset check and ``make handoff-check`` (all passed but ``ir_sum``)
     - +24.2
     - 0
     - +5.4
     - 
     - 0
     - 4,506 (own cells)
     - `M9 over the whole top <top_grid.rst>`_
   * - SO39
     - top
     - sign-off, whole, on R46 at ``41049f8`` (the main build folder, its own output folder), beside CI; OPEN on ``ir`` (VDD 0.587% passes, VSS 0.611%) and ``levels``, 28 passed, record 20 of 20 against run 38's figures
     - +24.2
     - 0
     - +5.4
     - 
     - 0
     - 4,506 (own cells)
     - `M9 over the whole top <top_grid.rst>`_
