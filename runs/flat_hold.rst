Hold across the hierarchy
=========================

Flat timing on the layouts of commit ``f68fad5`` missed hold in the func mode on the traffic
manager's inputs into the head's skid registers, while the top's own sign-off met the same paths::

    flat_timing func SS: worst setup 57.4 ps (TNS 0.0), worst hold -2.9 ps (TNS -2.9)
    flat_timing func FF: worst setup 201.9 ps (TNS 0.0), worst hold -4.3 ps (TNS -74.9)
    Startpoint: tm_phv[427] (input port clocked by clk)
    Endpoint: u_head.skid_entry[3].slice[13].data[11]$_DFF_P_

Cause
-----

The port budgets count from the mean clock arrival at the registers. In the top's own sign-off
that mean is taken over the top's own 4,961 registers, because the tiles are blocks there. Flat,
it is taken over all 65,785 registers, and the tiles' 60,824 set it. The arrivals from the skew
check (``make skew``, SS, nominal) put the skids after both means::

    all registers       449.2 ps      top's own registers   456.2 ps
    u_head.skid_entry   462.0 ps      (457.5 to 469.3)
    u_tile_0 to _7      440.2 to 455.7 ps

The skids sit behind 80 slice clock gates, and the tree put a BUFx12f after each gate to drive
its 32 registers. Each input bit already carried two or three hold buffers to meet the top's own
mean; the flat mean, 7 ps earlier, asks for more on the latest skids.

Fix
---

After the tree is built, the top's clock tree step removes the buffer after each skid slice gate
and swaps the gate from ICGx1 to ICGx4, which drives the 32 registers itself. Hold repair then runs
against the earlier skids. Other sizes and one other change were tried first, on the same
placement, and judged at the clock tree step (skid mean arrival, SS, late derate, placed wires;
setup slack after the step's repair, whose worst end is a skid gate's enable)::

    change                              skid mean   setup after repair
    none                                600.9 ps    +3.3 ps
    ICGx3, buffer removed               599.6 ps    -1.4 ps
    ICGx4, buffer removed               593.3 ps    -3.2 ps
    ICGx5, buffer removed               590.7 ps   -14.6 ps
    ICGx8DC, buffer removed             589.8 ps   -47.0 ps
    ICGx4, gate moved one level up      609.5 ps   -22.7 ps

The larger gates load the enable paths more, which the later repair must buy back, and hanging
the gates one level up loaded that level and made every branch later. ICGx4 was kept first. On
the routed top the enable paths met with over 68 ps to spare at SS whatever the size, but the
release sign-off (see the release record) failed the clock slew limit at the skids with ICGx4::

    clocks slew/func/TT 64.728 ps (at most 60), u_head.skid_entry[3].slice[13].data[6]$_DFF_P_/CLK; 93 of 5050 pins over

The flow's extraction of the same layout, with the gates swapped and nothing else changed, read
67.0 ps with ICGx4, 49.8 ps with ICGx5 and 39.6 ps with ICGx6p67DC, at TT. The top built with
ICGx5 (commit ``6dcfbd8``), though, read 61.8 ps at the registers of one slice, which placement
had spread further, and sign-off had read 2 ps less than the flow's extraction with ICGx4. That
left no margin, so the gates are now ICGx6p67DC. A variant that also gave the
head's inputs 3 ps more hold in the layout's constraints was built beside it and gave the same
flat hold, so it was not kept.

Result
------

Flat timing was judged before sign-off with the flow's own extraction of the top, which reads
about 1.4 ps (FF) to 3.6 ps (SS) better hold than the sign-off's parasitics on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top layout
     - Flat hold, func FF
     - Flat hold, func SS
     - Hold cells in the top
   * - commit ``f68fad5`` (sign-off parasitics)
     - -4.3 ps
     - -2.9 ps
     - 20,278
   * - commit ``f68fad5`` (flow's extraction)
     - -2.9 ps
     - +0.7 ps
     - 20,278
   * - skid gates, ICGx4 (flow's extraction)
     - +6.2 ps
     - +20.4 ps
     - 15,236

The ICGx4 gates were first tried at 4 threads. The flow then built the same top at 8 threads,
with an identical DEF (its ECO stage: setup +46.4 ps, hold +6.1 ps, no router marker). The tile
was built again from its clock tree step, because the step's script changed, and came out
identical too. The figures of the release build, with ICGx6p67DC, are in the README and the release record: flat
hold +4.2 ps at SS and +0.3 ps at FF in the func mode, and -0.3 ps at FF in the shift mode on one
path from ``par_valid`` into the head's write pointer, which stays listed.

The head's inputs in the flow's constraints
-------------------------------------------

The one path left, ``par_valid`` into ``u_head.write_pointer[0]`` at FF in the shift mode, and
the top's own worst hold of +0.1 ps on the head's inputs have one cause: the port budgets count
from a reference register, and the flow, sign-off and flat timing each pick another one. The flow
loads both corners and takes the register nearest the mean at both at once; sign-off takes the
one nearest the mean at the corner it times; flat timing takes the mean of all registers, the
tiles' included. The flow had repaired the head's inputs to its 6 ps margin, and sign-off read
+0.1 ps on the same paths (``par_phv[40]`` into ``u_head.skid_entry[0].slice[1].data[8]``), so
the references lay about 6 ps apart at FF. Flat, in the shift mode, the reference was a payload
register of ``u_tile_5`` at 245.6 ps and the write pointer's clock 293.1 ps::

    Startpoint: par_valid (input port clocked by clk)
    Endpoint: u_head.write_pointer[0]$_DFF_P_
                  9.85    0.57  245.59 ^ u_tile_5/u_payload_east.data_out[286]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  9.18    0.27  293.07 ^ u_head.write_pointer[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                 -0.28   slack (VIOLATED)

The top's constraints now give the head's inputs (``par_valid``, ``par_phv``, ``tm_valid``,
``tm_phv``) a minimum input delay of -5 ps in the flow's mode only, so that hold repair pads them
against data 5 ps early; neither sign-off mode reads it. The top was built again on the same tile
(commit ``377b473``): 426 more hold buffers (17,076), setup +15.2 ps and hold +6.2 ps after the
ECO stage (flow), no router marker. Flat timing with the flow's extraction of the top, the tile's
sign-off parasitics and the same script as ``make flat-timing``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Worst hold before (release build of ``75c331e``, sign-off parasitics)
     - Worst hold after (commit ``377b473``, the flow's extraction)
   * - func FF
     - +0.3 ps
     - +3.8 ps (``res_data[570]`` into ``u_tile_1``)
   * - shift FF
     - -0.3 ps
     - +3.5 ps (``scan_in[32]`` into ``u_tile_1``)
   * - func SS
     - +4.2 ps
     - +11.5 ps
   * - shift SS
     - +16.8 ps
     - +22.0 ps

The worst flat paths are now the tiles' inputs, no longer the head's. The top's sign-off slack
check on the same layout (``--only size,routing,power,slack --record``) read the head's inputs at
+3.8 ps (``tm_phv``) and +5.6 ps (``par_phv``) at FF, from +0.1 ps; its worst hold stays +0.1 ps,
now on ``res_data`` into ``u_tile_1``, which the tiles' timing views bound, and which flat timing
reads at +3.8 ps. The whole release run on this commit is in the release record.
