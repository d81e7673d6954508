=============
Design review
=============

The specification was reviewed before design work by readers who had no part
in it and had only the requirements and the specification. They worked
concrete cases through it and reported faults they could show. A second
review of the reset scheme added R12, and a review of the plan for release 1.1,
which lowers the virus current, added R13 to R17. The specification has been
corrected where a fix is given.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The map registers are gated by their write enables and have a
       synchronous reset. Without a write during ``rst_n`` they get no clock
       edge, so they keep their power-up values (X in four-state simulation,
       which makes ``byp_sel`` X), and a core reset in mid-traffic leaves the
       programmed maps in place.
     - A clock gate in front of a register with a reset value is also
       enabled during reset.
     - The four-state reset check (``make check-xprop``).
       ``+test=core_reset`` programs the maps, asserts ``rst_n`` alone and
       checks that PHVs then pass unchanged.
   * - R2
     - serious
     - ``par_ready`` had the same synchronous reset as its skid. At the first
       edge after ``rst_n`` falls the ready is still 1, the parser completes
       a transfer, and the skid's reset then loses that PHV. ``tm_ready``
       alike.
     - The readies are ANDed with a clock-aligned reset enable that falls
       one cycle before the skids reset and rises only after every register
       up to the tiles has left reset.
     - ``+test=core_reset`` asserts that valid and ready are never both 1 at
       an edge where the head is in reset, and scores accepted PHVs against
       delivered or discarded ones.
   * - R3
     - serious
     - A core reset in mid-access clears the core side's acknowledge after a
       pulse that the ``reg_clk`` side can still catch. The requester drops
       ``reg_req``, the core side leaves reset, still sees the synchronized
       request and runs the access again. The second acknowledge is taken for
       the next request, so every later read returns the previous access's
       data.
     - The core side's handshake flags are reset by ``reg_rst_n``,
       synchronized into ``clk``, and not by ``rst_n``. A finished access is
       not repeated, and one not yet carried out is carried out once after
       the reset.
     - ``+test=reset_during_access`` asserts ``rst_n`` at each ``clk``
       cycle of an access over the ``reg_clk`` phases, and requires one
       ``reg_ack`` per ``reg_req``, none while the request is low, and read
       data equal to the model's.
   * - R4
     - serious
     - Crossings were bounded with ``set_max_delay -datapath_only``, which
       the timer rejects. The constraints then stop in sign-off and layout,
       and synthesis drops the line and times ``reg_clk`` to ``clk`` paths
       as synchronous.
     - Each crossing and asynchronous input has ``set_max_delay
       -ignore_clock_latency`` of at most 1.4 ns with ``set_false_path
       -hold``, each with its reason.
     - The early sign-off (``signoff run --early``) at both levels, and the
       tile and top sign-off runs in both modes.
   * - R5
     - serious
     - Read data crossed straight from a ``clk`` register to ``reg_rdata``,
       and the address and write data straight from the ports into ``clk``
       registers. The 2 ns port budget alone exceeds the 1.4 ns crossing
       bound, which leaves about -640 ps of slack.
     - Every ``reg_*`` port meets a ``reg_clk`` register, and ``reg_rdata``
       is loaded on ``reg_clk`` once the synchronized done arrives, before
       ``reg_ack`` rises. Every crossing is from register to register.
     - The timing and crossing checks of the top sign-off run.
       ``+test=map_writes`` and ``+test=map_readback`` write a tile's maps
       and read them back.
   * - R6
     - serious
     - The tail's deparser valid flags were gated by thread, so each was
       reloaded every second cycle and a PHV was offered for two cycles. A
       testbench counting valid cycles would even report 1,350 Mpps per
       thread.
     - Valid flags are never gated. The tail's two valid flags load every
       cycle, and only the data bits are gated by their thread's valid.
     - ``+test=idle_backpressure`` sends one ingress PHV between idle slots
       and checks one cycle of ``dep_ing_valid``. ``+test=workload`` counts
       unique PHVs, not valid cycles.
   * - R7
     - serious
     - The tile's IR budget (then 1.7%) could not hold for a copy under one
       bump column and two bump rows, where its single bump of one rail sits
       at a corner. A 2-D estimate of an M5 and M6 grid fed there gives 2.5%
       with half of every M5 and M6 track on power, and 2.3% with all of
       them.
     - The die is 140.67 um tall with the tiles' south edges at 20.16 um, so
       three bump rows fall on every tile and the scarcer rail's single bump
       is at mid-height. The 2.4% budget is split as 1.8% tile and 0.6% top,
       since the top has 48 bumps and M8 and M9 free for power.
     - The IR checks of the tile and top sign-off runs with the virus
       activity, the tile's at each of the eight alignments; the worst one
       (``u_tile_6`` at release 1.0, ``u_tile_5`` on the release-1.1 tile)
       is the copy in the tile's configuration. The tile's
       share is not met (see the run records and ``signoff/pending``).
   * - R8
     - serious
     - A tile that meets 60 ps of skew can still fail the sign-off check
       that holds port registers to 37 ps of the mean arrival. The ``opd``
       registers at the far north edge, behind gates, could be 51 ps late.
     - Port registers are aimed at 30 ps of their clock's mean arrival at
       both levels, and the head's and tail's registers at 60 ps of each
       other.
     - The clock checks of the tile and top sign-off runs.
   * - R9
     - minor
     - The tile outline (78 by 109 um) did not follow from the cell area
       then given (4,600 um2 over 0.60 gives 74 by 104 um), so the tile
       would sit at 54% utilization.
     - The core is 1.40 times the synthesized cell area over 0.60, where the
       factor covers scan flops, taps, the clock tree and repair buffers.
       With 3,971 um2 synthesized that is 81.38 by 113.94 um. The routed
       tile came to between 57.5% and 61.2% as hold repair changed (see the
       run records).
     - The floorplan check in CI (utilization, aspect).
   * - R10
     - minor
     - A register-to-register budget of 700 ps left out setup time, the full
       5% late derate on the data path, and the derate on the unshared
       clock path.
     - The budget is about 620 ps. The path estimates still fit.
     - The timing checks of the tile and top sign-off runs, at SS with
       derates.
   * - R11
     - not adopted
     - The specification's first cell ceilings (74,000 per tile, 48,000 at
       the top) were twice the estimates, so the size check would pass a
       tile far above 37,000 cells. The ceilings are now 50,000 and 20,000,
       twice the sizes synthesized at 18 columns.
     - None. The requirements give estimates, not limits, and synthesis
       settings alone move a count by half. The size is set by
       ``NUM_COLUMNS`` toward 37,000, and the README reports the synthesized
       and placed counts against 37,000 and 24,000.
     - The first synthesis's cell count, recorded against the estimates in
       the run records.
   * - R12
     - serious
     - Resets assert asynchronously into synchronous logic and into
       neighbours that keep running. ``rst_n`` falling just before a
       ``clk`` edge changes ``par_ready`` and ``tm_ready`` inside the
       neighbours' setup window, and the ``dep_*_valid`` flops see their D
       input change at the edge. The register port's taken flag can miss
       the reset while the ``cfg_valid`` flop sees it, so an access is
       lost. ``reg_rst_n`` has the same hazards on ``reg_clk``.
     - Every synchronizer output passes through two more flops before use,
       so assertion is aligned to the clock as well as release. The readies
       fall one cycle before the skids reset.
     - ``+test=async_reset``, which drops each reset at points across the
       clock period, and the reset runs ``+test=core_reset``,
       ``+test=reg_reset`` and ``+test=reset_during_access``.
   * - R13
     - serious
     - A first plan put the rotating buffer's entries, their select and the
       end of the ``in`` trunk at the east edge. The worst VDD point of
       ``u_tile_6`` at release 1.0 (4.18%) is a ``pay_out`` buffer there,
       80 um from its row's VDD square, in global routing's tightest spot,
       so the new cluster would add current where the drop is worst, and a
       drop scaled from power would not appear.
     - The entries and their select stand in the middle band where the
       copies stood, and the selected word goes east to the merge as the c6
       copy did. Every expected drop is taken from placed power and IR runs
       at the worst alignment, never scaled.
     - The power and IR runs of each cut on ``u_tile_6`` before the final
       layout, then all eight alignments on it, with the worst point's
       place recorded against release 1.0 (*Virus power cuts of release
       1.1*).
   * - R14
     - serious
     - Removing the PHV and payload port buffers takes about 15 ps at FF
       from the paths out of tile *k* into tile *k*\ +1, whose worst flat
       hold was +9.4 ps, and the 6 um channels hold no rows for the top to
       pad. The registers behind the inputs already needed 2,236 hold
       repairs at FF. The saving first claimed (4 mW) also counted the
       register's own load.
     - The PHV and payload ports and every input keep their buffers. A
       buffer on ``opd_*``, ``byp_sel`` or ``cfg_rdata`` goes only where
       flat hold at FF exceeds its delay, and only the buffer's own power is
       counted as saved.
     - Flat timing at FF in both modes over every tile boundary on the
       release-1.1 layouts, and the power by group before and after
       (*Virus power cuts of release 1.1*).
   * - R15
     - serious
     - If the five entries held valid and thread, an entry left by a slot
       five cycles earlier would keep valid at 1 when an idle slot passes,
       so ``out`` would load the old PHV again and a deparser would receive
       it twice. After a core reset in mid-traffic only the entry named at
       a reset edge would be cleared. ``opd_valid``, the result map at c5
       and the merge read the flags too.
     - The entries hold the 640 data bits only. Valid and thread stay a
       five-stage chain that loads every cycle and resets.
     - The testbench's idle-slot, mid-traffic core reset and workload runs,
       the four-state reset check and the mutants.
   * - R16
     - serious
     - Re-fitting the tile to 60% of release 1.0's cell area with the same
       6 um channels gives a tile step of about 87.6 um and a top die about
       769.5 um wide, so the bump column at 775 um leaves the die: 45 bumps
       instead of 48 and none over the tail. The tile's north edge would
       also cut the north row's squares.
     - The top keeps its die at least 786.35 um wide, with the tail region
       taking the difference, and the tile keeps three bump rows on every
       copy.
     - The floorplan check (utilization, aspect, channels), the top's IR
       run with its bump count in the log, and all eight alignments
       measured again.
   * - R17
     - serious
     - The plan allowed the split of the 2.4% between the levels to be
       re-cut after measurement. The expected figures (about 3% and 0.6%)
       sum to about 3.6%, so no split passes, and raising one level's share
       moves a limit of the specification.
     - The split stands as specified. Release 1.1 is expected to stay open
       on ``ir`` and ``ir_sum``.
     - The IR sum over the eight alignments in the release-1.1 run, against
       release 1.0.
