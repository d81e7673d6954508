Clock gates in flat timing of shift mode
========================================

Flat timing (``make flat-timing``) loads both levels with every tile copy's own netlist and
parasitics and times each mode at SS and FF. In the shift mode the constraints hold ``scan_en``
at 1 by case analysis, so every scan mux selects its chain and every clock gate's test enable
(SE) is high. The gates are then open, and each register behind one should be timed on the
shift clock like any other.

Cause
-----

On the release-1.0 sign-off outputs (commit ``e62983a``) the shift sessions passed, but 103,428
of the 140,844 endpoints were unconstrained at both corners. They are the registers behind the
2,285 clock gates of the design and the ports they drive: 11,368 endpoints in each tile copy
(6,371 of them in ``u_wait_line``), the gated registers of ``u_head``, ``u_tail`` and
``u_regport``, ``opd_data``, both deparser buses and 124 ``scan_out`` bits. The disabled edges
of every gate read (``report_disabled_edges``, shift FF)::

    u_head.head_slice[0].u_clock_gate.u_icg CLK GCLK constant SE=1
    u_head.head_slice[0].u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

In the kit's SEQ Liberty each ICG cell has three CLK to GCLK arcs: a falling arc with the
condition ``(ENA) + (!ENA * SE)``, a falling arc with ``(!ENA * !SE)``, and a rising arc with no
condition. With SE at 1 the first condition always holds, and the timer then treats the rising
arc as the default of a conditional set and drops it. No rising edge leaves the gate, so nothing
behind it is clocked. The second falling arc is off for a good reason, because its condition
can't hold with SE at 1. The sign-off command times with its own copy of the SEQ Liberty, in
which the first condition is gone, so its shift figures include these registers.

Fix
---

``checks/clock_gate_liberty.py`` writes a copy of each SEQ Liberty file that the session
loads (LVT and SLVT of the corner) into the session's report folder, under ``liberty/``. It
removes only the ``when`` line of a clock gate's output arc whose condition holds for every value
of the other pins with the test pin at 1, and keeps every other byte, ``sdf_cond`` included.
That is 10 lines per file, one per ICG cell. ``checks/read_design.tcl`` reads those copies in
place of the kit's SEQ files, so flat timing and the skew check both use them. The script fails
when a file is missing or cut off, has no clock-gate cell, or has a gate without such a
condition, and it never writes beside its source. The Makefile passes ``PYTHON_EXE`` to the
``flat-timing`` and ``skew`` recipes for it. The hand-off check reads its own libraries and
keeps its own way around the same arcs (it holds the gates' SE pins at 0), so it is unchanged.

The change was tried first on the tile alone at shift FF. Removing the condition of the first
falling arc was enough (11,943 of 17,361 endpoints unconstrained before, none after), so the
``sdf_cond`` and the second falling arc are left as the kit has them. The tile's func FF reports
were identical with and without the change.

Result
------

Every session ran the project's ``checks/flat_timing.tcl`` on the release-1.0 sign-off outputs
(commit ``e62983a``) from the checks of commit ``ab7b6f4``, before the change and with it. The
endpoint counts come from ``check_setup -unconstrained_endpoints`` in the same session after
the check. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 16

   * - Session
     - Worst setup
     - Worst hold
     - Setup through a tile boundary
     - Hold through a tile boundary
     - Unconstrained endpoints (of 140,844)
   * - func FF, before
     - 183.4
     - 6.2
     - 191.5
     - 9.4
     - 0
   * - func FF, after
     - 183.4
     - 6.2
     - 191.5
     - 9.4
     - 0
   * - shift FF, before
     - 1124.6
     - 6.8
     - 4822.7
     - 8.6
     - 103,428
   * - shift FF, after
     - 1122.9
     - 6.2
     - 4820.9
     - 9.4
     - 0
   * - shift SS, before
     - 953.5
     - 22.0
     - 4677.0
     - 31.2
     - 103,428
   * - shift SS, after
     - 950.0
     - 21.9
     - 4677.4
     - 34.0
     - 0

In func FF every report of the check (setup, hold, both boundary reports, annotation) and its
summary lines are byte-identical before and after, and the same as in the release run's own
``make signoff``. At func SS the session with the change read 13.4 ps setup, 21.9 ps hold and
40.3 ps setup through a tile boundary, and its annotation, setup, hold and boundary setup reports
are byte-identical with the release run's. In shift the worst hold at FF is now a gated
register that was untimed before::

    flat_timing shift FF: worst setup 1122.9 ps (TNS 0.0), worst hold 6.2 ps (TNS 0.0)
    Startpoint: u_tile_0/u_payload_east.data_out[261]$_DFF_P_
    Endpoint: u_tile_0/u_wait_line.copy[4].word[2].value[29]$_DFF_P_

The port budgets count from the mean clock arrival at the registers, and that mean now includes
the gated ones, which sit later in the tree. The minimum input delay of ``pay_in[165]`` at FF
moves from 237.05 ps to 237.89 ps, so hold through a tile boundary reads 0.8 ps (FF) and 2.8 ps
(SS) more than before. Every complete session passes.

The skew check (``checks/clock_skew.tcl``, func SS) ran with the change on the same outputs and
gave the figures of the release run: 18.0 ps within a tile and 48.5 ps across the hierarchy,
both passing. The hand-off check's tile shift FF session also ran and passed as in the release.
The sign-off scripts' self-test passes, with the new script failing on a Liberty file whose only
gate condition is off with SE at 1.

Not run
-------

The func SS session with the change was killed by the machine running out of memory while it
wrote the boundary hold report, so that report and its verdict are missing. It was not run
again. No func SS session was run before the change, and the release run's session stands in for
it.
The hand-off check ran only its tile shift FF session, and it does not read the changed files.
``make flat-timing`` and ``make skew`` themselves were not run, only the same sessions with one
thread each (four for func SS). CI was not run.
