# nantokite-phv

nantokite-phv is the packet-header-vector (PHV) transport of one folded match-action pipeline of a
3.2 Tb/s switch: eight hardened tiles (`phv_tile`) in a row, one per physical stage, with the head,
tail and register port in the top level (`phv_top`). Every cycle one 640-bit PHV enters, of the
ingress and the egress thread in turn. Each tile sends its thread's 18 operand columns to the match
unit, merges the action unit's nine result columns back three cycles later, and flags
stateful-register dependencies to the action unit. The block is built on ASAP7 for 1.35 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Tile placement by unit, with the M5 and M6 straps](doc/images/tile_units.png)

The tile's placement by unit: the PHV enters at the west edge and leaves at the east, the crossbar
sits in the north-west under its operand pins, the merge runs along the east edge and over the
result pins in the south, and the payload's two stages lie in the south-west. The routed tile is in
[doc/images/tile.png](doc/images/tile.png) and the top in [doc/images/top.png](doc/images/top.png).

## Status

**Release 1.0 is not signed off.** Release 1.0 is commit `e62983a`, tagged `v1.0`, and every
figure below comes from its release run ([Release 1.0](runs/release_1_0.rst)): one `make signoff`
on a clean clone of `e62983a` in an empty build folder (131 minutes; tile sign-off run 9, top
sign-off run 10), then `make handoff` and `make handoff-check` in the same folder. Its verdicts
and figures match those of the earlier release run on commit `84e70e4` (tile run 8, top run 9),
whose layouts are bit-identical, except that the top's figure record, written again from that
run at `e62983a`, now passes. The commits after `e62983a` change the records, the documents and
the committed pictures. The RTL is frozen at commit `5329a8f`.

Closed:

- Both levels are built at full size from RTL through routing, an ECO stage and GDS, with no
  router marker, and every timing target holds in each level's own sign-off (table below).
- The tile's sign-off (run 9) passes every check but the static IR drop, DRC, the mutants
  (30 of 30, 20 of 20) and the die-area goal among them: SIGNOFF OPEN on `ir` alone.
- The top's sign-off (run 10) passes 28 checks, its timing audit (clocks, constraints,
  exceptions), DRC, LVS, slack in both modes and corners, the mutants (29 of 30, 20 of 20) and
  its figure record among them: SIGNOFF OPEN on `ir` and `levels`.
- The project's own checks in the same run: flat timing in both modes at both corners (worst
  setup +13.4 ps in func at SS, worst hold +6.2 ps in func and +6.8 ps in shift at FF), skew,
  SLVT share, scan shift through all 175 chains, the four-state reset check and the hand-off
  views timed afresh (`make handoff-check`; see [Hand-off](runs/handoff.rst)).
- The bench tests every outcome that the interface document gives where requests meet, and
  sets each select of the tile in at least one of the eight copies (run `+test=selects` and
  the workload's maps).
- The DRC marker that a review draw found in every copy of the previous release's tile
  (`V0.M1.AUX.3` on net `_08001_`) is gone: the ECO stage routes that net again from M2 up, and
  the top's DRC with `--seed 2` passes on this release's layouts.

CI (`.ci/run`, which runs `make ci`) passed at the last landing (commit `1303671`) in 1,545 s on a
clean checkout with an empty HOME. On a clean clone of commit `71b79fd` (the release run's
records), `.ci/run` with an empty HOME and only the system's paths passed 24 of 24 in 1,488 s
(25 minutes) on a quiet machine, and 24 of 24 in 2,059 s (34 minutes) on commit `a94632d` while
three DRC draws ran beside it; the commits after `71b79fd` change documents only.

Open, each a row in `signoff/pending` with its figure and cause:

- The tile's static IR drop: 4.18% on VDD and 3.11% on VSS on `u_tile_6`, the worst of the eight
  bump alignments (2.5% to 3.8% on the others), against its 1.8% share. Two approaches were made,
  uniform straps in three widths and pitches (best 6.06%) and M6 trunks under the bump rows (the
  layout); wider M5 risers no longer routed. See [Tile grid](runs/tile_grid.rst).
- The top's static IR drop with each tile counted at its own run's power: 0.71% on VDD and 0.81% on VSS
  against its 0.6% share, worst inside `u_tile_3` between two bump squares, after M9 was run over
  the whole die (from 1.05% and 1.02%). See [M9 over the whole top](runs/top_grid.rst).
- The top's `levels` check, which needs a tile sign-off that passes, and the sum of the two
  levels' drops (`ir_sum`: 4.89% on VDD and 4.57% on VSS at the worst alignments, against 2.4%).

Mutant draws with other seeds ([Bench after the review draws](runs/bench_selects.rst)): the top
catches 27 of 30 with seed 2 and 29 of 30 with seed 3, the tile 30 of 30 with both. The
survivors left are selects that the bench sets in other tiles only (a full sweep of every tile
needs about 3,500 more register writes), two that change nothing at the ports, and the register
port's `issued` held at 1.

Weaknesses, not rows: the top holds 17,547 hold buffers, most on paths between tiles; the
bench's twelve runs took 51 s in all (55 s at the top) in the release run, where `make signoff`
runs steps side by side, against the 40 s over which sign-off notes that gatesim and mutants run
slow (about 34 s on a quiet machine); the DRC deck samples windows (36 of 108 at
the tile, 237 of 1,185 at the top; draws with seeds 3 and 4 at the tile and 2 and 3 at the top
passed on the release layouts).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress | bench `+test=workload` (tile run 9) |
| Setup at SS, tile | 740.7 ps, slack >= 0 | +38.7 ps (both modes) | tile sign-off run 9 |
| Hold at FF, tile | slack >= 0 | +1.0 ps | tile sign-off run 9 |
| Setup and hold, top | slack >= 0 | +15.0 ps, +6.7 ps (42 of 42 items) | top sign-off run 10 |
| Flat timing across the hierarchy | slack >= 0 | func SS +13.4 / +21.9 ps, FF +183.4 / +6.2 ps; shift SS +953.5 / +22.0 ps, FF +1124.6 / +6.8 ps | `make flat-timing`, release run |
| Skew within a tile | 60 ps | 18.0 ps (16.4 ps derated midpoints) | `make skew`, release run |
| Skew across the hierarchy | 120 ps | 48.5 ps over 65,785 registers | `make skew`, release run |
| Port registers from the mean arrival | 37 ps (aim 30) | 8.6 ps tile, 27.0 ps flat; 22.4 ps by the top's sign-off | sign-off runs 9 and 10, `make skew` |
| Clock slew at registers | 60 ps at TT | 30.4 ps tile, 34.9 ps top | sign-off runs 9 and 10 |
| Tile utilization | 60% | 57.0% (5,285 um2 of 9,272) | tile sign-off run 9 |
| Tile die area (goal) | 9,900 um2 | 9,699 um2 | tile sign-off run 9 |
| Top die area (goal) | 114,000 um2 | 111,889 um2 | top sign-off run 10 |
| Tile cells (estimate 37,000) | 50,000 ceiling | 24,704 synthesized | tile sign-off run 9 |
| Top's own cells (estimate 24,000) | 20,000 ceiling | 9,795 synthesized (41,346 placed, 17,547 of them hold buffers) | top sign-off run 10, placed cells counted in its DEF |
| SLVT share per level | 28% | 0% at both levels | `make slvt`, release run |
| Static IR drop, tile share | 1.8% at virus power | 4.18% VDD, 3.11% VSS on `u_tile_6`, 36.5 mW (open) | tile sign-off run 9, `make ir-copies` |
| Static IR drop, top share | 0.6% at virus power | 0.71% VDD, 0.81% VSS, tiles at 36.5 mW each, 319.8 mW in all (open) | top sign-off run 10 |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own), 87 on reg_clk; 175 chains shift | `make check-scan`, release run |
| Channels between tiles | 10 um | 6.13 um | floorplan check |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off runs 9 and 10 |
| Mutants | 85% and 70% | 30/30 and 20/20 at the tile (29/30 "by the design's own bench alone"), 29/30 and 20/20 at the top | sign-off runs 9 and 10 |

The tile's drop at each of the eight alignments is in [Tile grid](runs/tile_grid.rst). Per-rail
IR maps of the virus run: [tile VDD](doc/images/ir_phv_tile_VDD.png),
[tile VSS](doc/images/ir_phv_tile_VSS.png), [top VDD](doc/images/ir_phv_top_VDD.png),
[top VSS](doc/images/ir_phv_top_VSS.png), from the same sign-off runs. Report excerpts are in
`runs/excerpts/`, the run table and records in [runs/](runs/README.rst).

## Layout

| Level | Die (um) | Core (um) |
|---|---|---|
| `phv_tile` | 83.54 x 116.10 | 81.38 x 113.94 |
| `phv_top` | 786.35 x 142.29 | 784.13 x 140.13 |

## Building

The flow needs the machine's installed tools: the `signoff` command (the project's sign-off), the
open tools OpenROAD, OpenSTA, KLayout and Verilator, the ASAP7 platform under `$FLOW_HOME`, and
the team's synthesis, layout, simulation and equivalence tools, which [tools/](tools/README.rst)
names with their versions and the steps each one runs.

```
make route          # both levels through detailed routing and the ECO stage
make gds            # and the GDS of both levels
make ci             # the checks that CI runs: the test command
make signoff        # every level from a clean checkout to GDS, the sign-off command and the own scripts
make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels for chip integration
make handoff-check  # the hand-off views timed afresh against the sign-off reports
signoff run signoff/phv_tile.toml    # sign-off of a level
```

`build/` holds every result; a stage reruns when the content of its inputs changes.

## Documents

- [Specification](doc/spec.rst), [Interface](doc/interface.rst), [Constraints](doc/constraints.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
