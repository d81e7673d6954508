Bench after the review draws
============================

The review draws of the mutants on the release of commit ``49cef10`` (*Release 1.0*, section
"Review draws on that release") left the top at 25 of 30 with seed 2, under its 85% bar, and the tile at 25 of 30 by
its own bench alone with seed 3. Most survivors were selects of one tile that the bench's random
maps never set, and the rest were reset outcomes that the bench accepted either way.

Cause
-----

A map word only changes through the register port, at 71 core cycles a write, and each write
sets one select of one tile. Every select of every tile is 2,880 source words, far past the
bench's 40 s, so we spread the selects over the tiles instead. A mutant of the tile acts in all
eight copies, so one tile that sets a select covers it at the tile level.

Three reset outcomes were open. The head's first slot after a core reset was read off
``opd_thread`` rather than checked. A port reset between R0 and C1 could drop an access or let it
through, and a read overlapping a core reset could return either value, though the handshake
table fixes both once C1 is known.

Fix
---

- The workload's maps are rotations (column *j* of tile *k* takes container *j* + 2\ *k* + *t*
  in thread *t*, container *i* takes result column *i* + *k*), so that over the tiles each
  column meets 16 of 20 containers and each container 8 of 9 result columns. The virus keeps
  its flipping selects, and the run has as many writes as before.
- A new run, ``+test=selects``, writes the selects left over, then steps every tile's index
  source through 0 to 19 in both threads and through 20 to 31, with index data that changes one
  bit per PHV, so a stuck or doubled index bit shows as a false match in ``byp_sel``. A core
  reset at the end must clear every map word written.
- After each core reset the head's first slot must be ingress.
- The bench waits for a reg_clk phase in which C1 is known. A port reset 150 ps before C1 must
  drop the write, and 150 ps before C2 let it through. A read whose core reset has edge E at
  C19 must be sent again and return the reset value, and one with E at C22 the old value.
- The reset-during-access sweep no longer writes an old value before each overlapped write,
  whose outcome is the reset value or its own.

Results
-------

Each draw was run with ``signoff run ... --only mutants`` and its own ``--out``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Draw
     - Release 1.0
     - This bench
     - Survivors left
   * - top, default draw
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - merge ``u_tile_0`` container 10
   * - tile, default draw
     - 30 of 30, 20 of 20 (29 by its own bench)
     - 30 of 30, 20 of 20 (29 by its own bench)
     -
   * - top, seed 2
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - crossbar ``u_tile_3`` operand 16, merge ``u_tile_1`` container 5, index bit 12 of
       ``u_tile_7``. Control: history gate of ``u_tile_6`` in reset
   * - top, seed 3
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20 as reported, 19 of 20 counted below
     - crossbar ``u_tile_2`` operand 10. Control: ``issued`` held at 1
   * - tile, seed 2
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20 (30 by its own bench)
     -
   * - tile, seed 3
     - 27 of 30, 19 of 20 (25 by its own bench)
     - 30 of 30, 20 of 20 (29 by its own bench)
     -

From the seed 2 report of the top::

    PASS  mutants      2 of 2 items passed, 936 s
            note: survivor 15 (all): rtl/phv_crossbar.v:48: u_tile_3.u_crossbar.operand[16].source[0] stuck at 1 in 'source == k[4:0]', ...
            note: survivor 18 (all): rtl/phv_dep_check.v:54: u_tile_7.u_dep_check.index[12] inverted (Yosys's $or, pin Y, bit 12 of 16)
            note: survivor 24 (all): rtl/phv_merge.v:88: bit 1 of a constant inverted in 'word_entry[3:0] == m[3:0]', ...
            note: survivor 95 (control): rtl/phv_dep_check.v:79: u_tile_6.u_dep_check.rst_n stuck at 1 in '~rst_n', ...

Two of the survivors change nothing at the ports. Inverting the final OR of the index inverts
the same bit in both compares and in the history, so every compare gives the same result. A
thread's history that a reset fails to clear is shifted out by the first two slots of that
thread after the tile leaves reset, and these are always idle, because no PHV enters the head
until the readies rise. The crossbar and merge survivors need a select that the bench sets in
other tiles only. The default draw of the top lost one mutant in this way: the random maps of the
release had set a result column for container 10 of ``u_tile_0`` that the rotations set in
other tiles. In the seed 3 draw of the top, the control mutant that holds the register
port's ``issued`` at 1 was reported as hung in ``both_resets``, but that run passes with the
mutant on when repeated alone, so we count it as a survivor.

Coverage stays at 100% of lines (197) and branches (54) at the top. The twelve runs simulate
229,386 cycles against 211,519 for the eleven before (+8%). The sign-off's bench check with
``-j 4`` timed them at 34.2 and 43.2 s in all, against 39.9 and 43.2 s for the earlier bench,
while other jobs held the machine at a load of 26 to 33. At such a load the 40 s that the
sign-off asks for is not met by either bench. The release run of commit ``84e70e4`` timed the
twelve runs at 50 s, also on a shared machine, and the release run at the tag (commit ``e62983a``)
at 51 s for the tile's check and 55 s for the top's, beside the other steps of ``make signoff``.

What was not checked
--------------------

The RTL acknowledges a read normally when its done flag is set at edge E or E+1, where the
interface document asked for one set before E. The document now gives edge E+1 as the boundary
(commit ``babbd09``), but the bench was not changed with it: the new check leaves E at C20 and
C21 out, and the sweep of core resets over an access still accepts either value there. The selects of one tile are still set only in part, since full cover at the top needs
about 3,500 more writes.
