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

**Not signed off.** The figures below come from the layouts that commit `f68fad5` builds: the
tile's fifth sign-off (its layout is unchanged since commit `d6572f0`) and the top's fourth, built
on that tile. The RTL is frozen at commit `5329a8f`.

Closed:

- Both levels are built at full size from RTL through routing, an ECO stage and GDS, with no
  router marker, and every timing target holds in each level's own sign-off (table below).
- The tile's sign-off passes every check but the static IR drop, DRC and the die-area goal
  among them (SIGNOFF OPEN on `ir` alone).
- The top's sign-off passes 27 checks, its timing audit (clocks, constraints, exceptions), DRC,
  LVS and slack in both modes and corners among them (SIGNOFF OPEN on `ir` and `levels`).
- The project's own checks pass on the same builds, but for flat timing in the func mode: skew,
  SLVT share, scan shift through all 175 chains, the four-state reset check, the floorplan and
  scan targets, equivalence of the final netlists with the RTL, and the hand-off views timed
  afresh (`make handoff-check`, every level, mode and corner within 10 ps of sign-off; see [Hand-off](runs/handoff.rst)).

CI (`.ci/run`, which runs `make ci`) passed 21 of 21 on a clean clone of commit `9885ff9` in 32
minutes, just over the 30 minutes aimed at; the later commits change records, documents, the
pending list and the `signoff` target, none of which `make ci` runs.

Open, each a row in `signoff/pending` with its figure and cause:

- The tile's static IR drop: 4.19% on VDD and 3.12% on VSS on the worst of the eight bump
  alignments, against its 1.8% share. Two approaches were made, uniform straps in three widths
  and pitches (best 6.06%) and M6 trunks under the bump rows (the layout); wider M5 risers no
  longer routed. See [Tile grid](runs/tile_grid.rst).
- The top's static IR drop with each tile counted at its own run's power: 1.05% on VDD and
  1.02% on VSS against its 0.6% share, worst inside `u_tile_3` between two bump squares. See
  [Top on the new tile](runs/top_rebuild.rst) and [IR over the alignments](runs/ir_sum.rst).
- Flat timing: hold misses by 4.3 ps at FF and 2.9 ps at SS on the traffic manager's inputs into
  the head's skids. Flat, the port budgets count from the mean of all 65,785 registers, which lies
  among the tiles', and the head is clocked about 40 ps later; each level's own sign-off meets
  these paths.
- The top's `levels` check, which needs a tile sign-off that passes, and the sum of the two
  levels' drops (`ir_sum`).

Not done:

- Release 1.0. `make signoff` has not been run from a clean checkout, so no commit is named as
  the release and nothing is tagged; 1.0 is not signed off.
- The bench does not yet test five outcomes that the interface document gives from the RTL: a
  map write while that thread's PHVs are in flight, an index write while the history holds
  entries, both resets at once with an access waiting, a request held through `reg_rst_n`, and a
  core reset shorter than eight cycles during an access.
- Surviving mutants got no better test in this round: at the tile a payload bit inverted in the
  east stage (every copy inverts it, so it cancels over the eight tiles) and a stuck map write
  enable; at the top a stuck result-map bit, a crossbar select bit and a merge entry bit.
- The tile's seven other alignments were measured on layout T2, which differs from the final tile
  in one net; the worst one, `u_tile_6`, was measured again on the final tile with the same
  result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress | bench `+test=workload` (tile run 5) |
| Setup at SS, tile | 740.7 ps, slack >= 0 | +38.7 ps (both modes) | tile sign-off run 5 |
| Hold at FF, tile | slack >= 0 | +1.0 ps | tile sign-off run 5 |
| Setup and hold, top | slack >= 0 | +49.5 ps, +0.7 ps (42 of 42 items) | top sign-off run 4 |
| Flat timing across the hierarchy | slack >= 0 | func SS +57.4 / -2.9 ps, func FF +201.9 / -4.3 ps (open); shift SS +928.6 / +14.4 ps, FF +1117.0 / +0.4 ps | `make flat-timing` on the same builds |
| Skew within a tile | 60 ps | 18.0 ps (16.4 ps derated midpoints) | `make skew` |
| Skew across the hierarchy | 120 ps | 43.0 ps over 65,785 registers | `make skew` |
| Port registers from the mean arrival | 37 ps (aim 30) | 8.6 ps tile, 20.1 ps flat; 21.4 ps by the top's sign-off | sign-off runs, `make skew` |
| Tile utilization | 60% | 57.0% (5,285 um2 of 9,272) | tile sign-off run 5 |
| Tile die area (goal) | 9,900 um2 | 9,699 um2 | tile sign-off run 5 |
| Top die area (goal) | 114,000 um2 | 111,890 um2 | top sign-off run 4 |
| Tile cells (estimate 37,000) | 50,000 ceiling | 24,704 synthesized | tile sign-off run 5 |
| Top's own cells (estimate 24,000) | 20,000 ceiling | 9,795 synthesized | top sign-off run 4 |
| SLVT share per level | 28% | 0% at both levels | `make slvt` |
| Static IR drop, tile share | 1.8% at virus power | 4.19% VDD, 3.12% VSS on `u_tile_6`, 36.7 mW (open) | tile sign-off run 5 |
| Static IR drop, top share | 0.6% at virus power | 1.05% VDD, 1.02% VSS, tiles at 36.7 mW each, 320.4 mW in all (open) | top sign-off run 4 |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own), 87 on reg_clk | `make check-scan` |
| Channels between tiles | 10 um | 6.13 um | floorplan check |
| Coverage | 90% lines and branches | 100% and 100% | tile sign-off run 5 |
| Mutants | 85% and 70% | top 27/30 and 20/20, tile 29/30 and 19/20 | sign-off runs |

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
