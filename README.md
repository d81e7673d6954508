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

**Not signed off.** Both levels are built at full size from RTL through routing, an ECO stage
and GDS with no router marker. The tile's sign-off (run 3) passes every check but the static IR
drop (SIGNOFF OPEN); the top's (run 2) passes 23 checks, with its IR drop, its timing audit
(stopped at the command's time-out) and the levels check open. The RTL is frozen at commit
`5329a8f`. Sign-off figures come from the tile of commit `6735fa0` and the top built on it; the
top's wider own straps of commit `2c40976` were checked for power and IR only. Runs and records
are in [runs/](runs/README.rst), report excerpts in `runs/excerpts/`, open items in
`signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress | bench `+test=workload` (tile run 3) |
| Setup at SS, tile | 740.7 ps, slack >= 0 | +12.2 ps (both modes) | tile sign-off run 3 |
| Hold at FF, tile | slack >= 0 | +4.3 ps | tile sign-off run 3 |
| Setup and hold, top | slack >= 0 | +59.4 ps, +2.7 ps (42 of 42 items) | top sign-off run 2 |
| Flat timing across the hierarchy | slack >= 0 | func SS +54.1 / +12.4 ps, func FF +196.9 / +2.7 ps, shift met | `make flat-timing` |
| Skew within a tile | 60 ps | 15.6 ps | `make skew` (15.4 ps by sign-off) |
| Skew across the hierarchy | 120 ps | 40.0 ps | `make skew` |
| Port registers from the mean arrival | 37 ps (aim 30) | 8.0 ps tile, 18.2 ps flat | tile run 3, `make skew` |
| Tile utilization | 60% | 61.2% | tile sign-off run 3 |
| Tile cells (estimate 37,000) | 74,000 ceiling | 24,704 synthesized, 37,859 placed | tile sign-off run 3 |
| Top's own cells (estimate 24,000) | 48,000 ceiling | 9,796 synthesized | top sign-off run 2 |
| SLVT share per level | 28% | 0% at both levels | `make slvt` |
| Static IR drop, tile share | 1.8% at virus power | 6.06% VDD, 5.49% VSS, 39.4 mW (open) | tile sign-off run 3 |
| Static IR drop, top share | 0.6% at virus power | 0.76% VDD, 0.94% VSS, tiles by Liberty only (open) | power and IR on commit `2c40976` |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own), 87 on reg_clk | scan shift check |
| Channels between tiles | 10 um | 6.13 um | floorplan check |
| Coverage | 90% lines and branches | 100% and 100% | tile sign-off run 3 |
| Mutants | 85% and 70% | top 27/30 and 20/20, tile 29/30 and 19/20 | sign-off runs |

Per-rail IR maps of the virus run: [tile VDD](doc/images/ir_phv_tile_VDD.png),
[tile VSS](doc/images/ir_phv_tile_VSS.png), [top VDD](doc/images/ir_phv_top_VDD.png),
[top VSS](doc/images/ir_phv_top_VSS.png) (top from run 2, before the wider top straps); the
top's layout is in [doc/images/top.png](doc/images/top.png).

## Layout

| Level | Die (um) | Core (um) |
|---|---|---|
| `phv_tile` | 83.54 x 116.10 | 81.38 x 113.94 |
| `phv_top` | 786.35 x 142.29 | 784.13 x 140.13 |

## Building

The flow needs the machine's installed tools: the `signoff` command (the project's sign-off), the
open tools OpenROAD, KLayout and Verilator, the ASAP7 platform under `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst).

```
make route          # both levels through detailed routing and the ECO stage
make gds            # and the GDS of both levels
make ci             # the checks that CI runs: the test command
make signoff        # every level from a clean checkout to GDS, the sign-off command and the own scripts
make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration
signoff run signoff/phv_tile.toml    # sign-off of a level
```

`build/` holds every result; a stage reruns when the content of its inputs changes.

## Documents

- [Specification](doc/spec.rst), [Interface](doc/interface.rst), [Constraints](doc/constraints.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
