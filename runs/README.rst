Runs
====

One line per run that reached a stage, newest last. Slacks are in ps at the slow corner (SS, 0.63 V,
100 C) in the flow's own timing, with 5% derates and the locked uncertainty; hold is the worst
hold slack; area is the standard-cell area in um2 (tiles excluded at the top). A record of each run
that decided something is linked in the last column.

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
