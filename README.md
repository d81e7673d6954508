# nantokite-phv

nantokite-phv is the packet-header-vector (PHV) transport of one folded match-action pipeline of a
3.2 Tb/s switch: eight hardened tiles (`phv_tile`) in a row, one per physical stage, with the head,
tail and register port in the top level (`phv_top`). Every cycle one 640-bit PHV enters, of the
ingress and the egress thread in turn. Each tile sends its thread's 18 operand columns to the match
unit, merges the action unit's nine result columns back three cycles later, and flags
stateful-register dependencies to the action unit. The block is built on ASAP7 for 1.35 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Tile placement by unit, with the M5 and M6 straps](doc/images/tile_units.png)

The tile's placement by unit on the release-1.1 layout (R30): the PHV enters at the west edge and
leaves at the east, the crossbar sits in the north-west under its operand pins, the five PHV
entries fill the middle band (centre at x 57.3 um, where release 1.0's copies had theirs at
53.2 um) with the merge beside and east of them and over the result pins in the south, and the
payload's two stages lie in the south-west. The routed tile is in
[doc/images/tile.png](doc/images/tile.png) and the top in [doc/images/top.png](doc/images/top.png),
both of the release-1.1 layouts, as are the IR maps below.

## Status

**No release is signed off: both miss the static IR drop.** Release 1.0 is commit `e62983a`,
tagged `v1.0`, and the table below gives its release run ([Release 1.0](runs/release_1_0.rst)):
one `make signoff` on a clean clone in an empty build folder (tile sign-off run 9, top sign-off
run 10), then `make handoff` and `make handoff-check`. To build it again, clone the repository,
`git checkout v1.0` and run `make signoff` there.

Release 1.1 is in progress on `main`. It lowers the virus current at its cause at both levels,
with the function, the clocks, the testbench and the timing targets unchanged: the PHV waits in
five rotating entries instead of five copies, the operand, bypass and read-back outputs lose
their port buffers, the clock tree stage repairs on the right wire values and gives most gated
clocks a smaller root, the tile's M5 risers are 0.6 um, and the top repairs hold only on routed
estimates ([Virus power cuts of release 1.1](runs/virus_cuts.rst),
[Hold buffers of the top](runs/top_hold.rst), [Power breakdown of release 1.0](runs/power_breakdown.rst)).
Its layouts are built at commit `0a500f7`, and each level's sign-off was run on them, the tile's
whole and the top's in part, with the figures recorded at `16bc552` (the table's last column).
Its release run (`make signoff` on a clean clone, then the hand-off) has not been made, and
`v1.1` is not tagged. The tile's IR drop stays open after this third approach, and the
design is not signed off on IR at either level.

On the release-1.1 layouts (tile R30, top R31, commit `0a500f7` and its records):

- The tile's whole sign-off (run 11) is OPEN on `ir` alone, 26 checks passed: setup +33.1 ps,
  hold +4.6 ps, clock slew 42.7 ps, DRC and LVS, the mutants and coverage. Its virus power is
  31.46 mW, from 36.50 mW at release 1.0.
- The top's sign-off was run on placement, size, routing, parasitics, slack, power and IR only
  (run 12): slack passes in both modes (setup +10.4 ps, hold +6.9 ps), its IR drop is 0.61% on
  VDD and 0.82% on VSS against 0.6%, and its power 277.35 mW. The rest of its checks (timing
  audit, DRC, LVS, mutants and the figure record) wait for the release run.
- The tile's IR drop at all eight bump alignments: 2.15% to 3.06% on VDD and 1.93% to 3.01% on VSS, worst `u_tile_5` on VDD and `u_tile_0` on VSS (one `--only power,ir` run per copy; see [Virus power cuts of release 1.1](runs/virus_cuts.rst)). The tile's configuration now names `u_tile_5`; its whole sign-off on that copy waits for the release run.
- Flat timing over the hierarchy: in both modes at both corners on the sign-off outputs of tile run 11 and top run 12, func at SS fails by 1.7 ps on one head input (`par_phv[515]`, ten hold buffers); every other session passes, and hold at FF over the tile boundaries is +10.8 ps (+9.4 ps on the release-1.0 layouts). Shift mode now times the registers behind clock gates ([Clock gates in flat timing of shift mode](runs/flat_shift_gates.rst)).
- Skew 26.8 ps in the tile and 53.4 ps across the hierarchy, port registers within 33.7 ps of the
  mean arrival flat (limit 37 ps; 101 registers past the 30 ps aim), no SLVT cell (`make skew`,
  `make slvt`).
- The testbench is locked at release 1.0's three files and passed unchanged at both levels.
  The model of the PHV wait, the specification and the review table (R13 to R17) follow the RTL.
- CI: `.ci/run` with an empty HOME and only the system's paths passed 24 of 24 in 1,183 s on a
  clean clone of commit `50cbe69` on a quiet machine (the commits after it change documents
  only), and in 1,449 s on `16bc552` beside the IR runs of the eight copies.

Open on `main`, each a row in `signoff/pending`:

- The tile's static IR drop: 3.06% on VDD (`u_tile_5`) and 3.01% on VSS (`u_tile_0`) against 1.8%, after three approaches
  (uniform straps, M6 trunks under the bump rows, the virus current at its cause).
- The top's static IR drop, 0.61% on VDD and 0.82% on VSS against 0.6%; 2 um M9 and more M7
  over the tiles were not tried.
- `levels`, which needs the tile's sign-off to pass, and `ir_sum`: 3.67% on VDD and 3.83% on VSS against 2.4%.
- Flat timing at SS in func: -1.7 ps on `par_phv[515]`, where hold repair after global routing put
  ten hold buffers that the top's own timing still reads as met; to be fixed before the release
  run.
- The release run of release 1.1, its hand-off and the tag `v1.1`.

Closed at release 1.0, in its release run:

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

Open at release 1.0, each a row in `signoff/pending` at the tag:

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

Weaknesses on `main`, not rows: 4,653 of the top's 12,575 hold buffers (layout R28) still pad
paths that meet their margin without them, most on the operand ports, and the clock tree stage's
setup repair adds 870 of its own; the ECO stage still routes two tile nets again by the names
that the release-1.0 netlist gave them (`_15548_`, `_08001_`), which now name other nets; the
top's clock slew, timing audit, DRC and LVS and the scan shift were not run on the release-1.1
layouts; the testbench's runs took 59 s in all in tile run 11, against the 40 s over which
sign-off notes that gatesim and mutants run slow; the virus power fell to 31.5 mW per tile, not
the 26 mW that the plan expected.

Weaknesses at release 1.0, not rows: the top holds 17,547 hold buffers, of which one lies between two tiles and 8,217 pad paths that meet their margin without them (see [Hold buffers of the top](runs/top_hold.rst)); the
bench's twelve runs took 51 s in all (55 s at the top) in the release run, where `make signoff`
runs steps side by side, against the 40 s over which sign-off notes that gatesim and mutants run
slow (about 34 s on a quiet machine); the DRC deck samples windows (36 of 108 at
the tile, 237 of 1,185 at the top; draws with seeds 3 and 4 at the tile and 2 and 3 at the top
passed on the release layouts).

| Target | Limit | Release 1.0 (tag `v1.0`, release run) | Release 1.1 layouts on `main` |
|---|---|---|---|
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress (tile run 9) | 675.04, 675.04 (tile run 11) |
| Setup at SS, tile | 740.7 ps, slack >= 0 | +38.7 ps (tile run 9) | +33.1 ps (tile run 11) |
| Hold at FF, tile | slack >= 0 | +1.0 ps (tile run 9) | +4.6 ps (tile run 11) |
| Setup and hold, top | slack >= 0 | +15.0 ps, +6.7 ps, 42 of 42 items (top run 10) | +10.4 ps, +6.9 ps, 42 of 42 items (top run 12) |
| Flat timing across the hierarchy | slack >= 0 | func SS +13.4 / +21.9 ps, FF +183.4 / +6.2 ps; shift SS +953.5 / +22.0 ps, FF +1124.6 / +6.8 ps (`make flat-timing`) | func SS -1.7 ps (open, one head input) / +18.1 ps, FF +171.1 / +4.7 ps; shift SS +948.6 / +18.1 ps, FF +1124.0 / +4.7 ps; over tile boundaries setup +46.0 ps (SS), hold +10.8 ps (FF) (`make flat-timing`) |
| Skew within a tile | 60 ps | 18.0 ps (`make skew`) | 26.8 ps derated midpoints (tile run 11, `make skew`) |
| Skew across the hierarchy | 120 ps | 48.5 ps over 65,785 registers (`make skew`) | 53.4 ps over 65,825 registers (`make skew`) |
| Port registers from the mean arrival | 37 ps (aim 30) | 8.6 ps tile, 27.0 ps flat, 22.4 ps top (runs 9 and 10, `make skew`) | 15.6 ps tile (tile run 11), 33.7 ps flat, over the 30 ps aim at 101 of 12,079 registers (`make skew`) |
| Clock slew at registers | 60 ps at TT | 30.4 ps tile, 34.9 ps top (runs 9 and 10) | 42.7 ps tile (tile run 11); top not run |
| Tile utilization | 60% | 57.0% (5,285 um2 of 9,272) | 58.0% (5,383 um2 of 9,278), outline set by the bump rows |
| Tile die area (goal) | 9,900 um2 | 9,699 um2 | 9,705 um2 |
| Top die area (goal) | 114,000 um2 | 111,889 um2 | 111,897 um2 |
| Tile cells (estimate 37,000) | 50,000 ceiling | 24,704 synthesized | 23,414 synthesized, 33,259 placed |
| Top's own cells (estimate 24,000) | 20,000 ceiling | 9,795 synthesized (41,346 placed, 17,547 of them hold buffers) | 9,796 synthesized (36,400 placed, 12,493 of them hold buffers) |
| SLVT share per level | 28% | 0% at both levels (`make slvt`) | 0% at both levels (`make slvt`) |
| Virus power | (none) | 36.50 mW per tile, 319.84 mW in all | 31.46 mW per tile (tile run 11), 277.35 mW in all (top run 12) |
| Static IR drop, tile share | 1.8% at virus power | 4.18% VDD, 3.11% VSS on `u_tile_6` (open) | 3.06% VDD on `u_tile_5`, 3.01% VSS on `u_tile_0`, the worst of all eight; `u_tile_6` 2.60% and 2.36% (tile run 11 and one `--only power,ir` run per copy) (open) |
| Static IR drop, top share | 0.6% at virus power | 0.71% VDD, 0.81% VSS (open) | 0.61% VDD, 0.82% VSS (top run 12, open) |
| Sum of the two drops | 2.4% | 4.89% VDD, 4.57% VSS (open) | 3.67% VDD (`u_tile_5`), 3.83% VSS (`u_tile_0`) (`make ir-sum`, open) |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own), 87 on reg_clk; 175 chains shift (`make check-scan`) | not run on these layouts |
| Channels between tiles | 10 um | 6.13 um | 6.07 um |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels (tile run 11; the top's testbench on the same RTL) |
| Mutants | 85% and 70% | 30/30 and 20/20 at the tile (29/30 by the design's own testbench alone), 29/30 and 20/20 at the top | 30/30 and 20/20 at the tile (29/30 by its own testbench alone, tile run 11), 29/30 and 20/20 at the top (testbench run on the same RTL) |

The tile's drop at each of the eight alignments is in [Tile grid](runs/tile_grid.rst) for release 1.0 and in [Virus power cuts of release 1.1](runs/virus_cuts.rst) for the release-1.1 tile. Per-rail
IR maps of the virus run on the release-1.1 layouts: [tile VDD](doc/images/ir_phv_tile_VDD.png),
[tile VSS](doc/images/ir_phv_tile_VSS.png) (as `u_tile_6`, tile run 11),
[top VDD](doc/images/ir_phv_top_VDD.png), [top VSS](doc/images/ir_phv_top_VSS.png) (top run 12). Report excerpts are in
`runs/excerpts/`, the run table and records in [runs/](runs/README.rst).

## Layout

| Level | Die (um), release 1.0 | Die (um), release 1.1 layouts | Core (um), release 1.1 layouts |
|---|---|---|---|
| `phv_tile` | 83.54 x 116.10 | 83.59 x 116.10 | 81.43 x 113.94 |
| `phv_top` | 786.35 x 142.29 | 786.40 x 142.29 | 784.24 x 140.13 |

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
