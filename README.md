# nantokite-phv

nantokite-phv is the packet-header-vector (PHV) transport of one folded match-action pipeline of a
3.2 Tb/s switch: eight hardened tiles (`phv_tile`) in a row, one per physical stage, with the head,
tail and register port in the top level (`phv_top`). Every cycle one 640-bit PHV enters, of the
ingress and the egress thread in turn. Each tile sends its thread's 18 operand columns to the match
unit, merges the action unit's nine result columns back three cycles later, and flags
stateful-register dependencies to the action unit. The block is built on ASAP7 for 1.35 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Routed tile, M4 to M6](doc/images/tile.png)

## Status

**Not signed off.** Both levels are routed to GDS at full size with no router marker. The tile's
sign-off passes every check but the static IR drop; the top's sign-off is recorded in
[runs/](runs/README.rst). Figures come from commit `4b8d265` unless a row names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress | bench `+test=workload`, tile sign-off run 2 |
| Core clock, setup at SS (tile) | 740.7 ps, slack >= 0 | +33.1 ps | tile sign-off run 2 |
| Hold at FF (tile) | slack >= 0 | +3.5 ps | tile sign-off run 2 |
| Skew within a tile | 60 ps | 16 ps (sign-off's figure) | tile sign-off run 2 |
| Port registers from the mean arrival | 37 ps (aim 30) | 8 ps | tile sign-off run 2 |
| Tile utilization | 60% | 62.4% | tile sign-off run 2 |
| Tile cells (estimate 37,000) | 74,000 ceiling | 24,704 synthesized, 36,639 placed | tile sign-off run 2 |
| Top's own cells (estimate 24,000) | 48,000 ceiling | 9,796 synthesized | run S2 |
| SLVT share per level | 28% | 0% (LVT only) | synthesis and repair use LVT cells alone |
| Static IR drop, tile share | 1.8% at virus power | 16.4% VDD, 15.0% VSS (open) | tile sign-off run 2 |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own) | floorplan and scan checks |
| Channels between tiles | 10 um | 6.16 um | floorplan check |

Open items stand in `signoff/pending`, each with its figure and cause.

## Layout

| Level | Die (um) | Core (um) |
|---|---|---|
| `phv_tile` | 82.35 x 114.48 | 80.19 x 112.32 |
| `phv_top` | 777.11 x 140.67 | 775.03 x 138.51 |

## Building

The flow needs the machine's installed tools: the `signoff` command (the project's sign-off), the
open tools OpenROAD, KLayout and Verilator, the ASAP7 platform under `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst).

```
make route          # both levels through detailed routing and the ECO stage
make gds            # and the GDS of both levels
make ci             # the checks that CI runs: the test command
signoff run signoff/phv_tile.toml    # sign-off of a level
```

`build/` holds every result; a stage reruns when the content of its inputs changes.

## Documents

- [Specification](doc/spec.rst), [Interface](doc/interface.rst), [Constraints](doc/constraints.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
