# nantokite-phv

nantokite-phv is the packet-header-vector (PHV) transport of one folded match-action pipeline of a
3.2 Tb/s switch: eight hardened tiles (`phv_tile`) in a row, one per physical stage, with the head,
tail and register port in the top level (`phv_top`). Every cycle one 640-bit PHV enters, of the
ingress and the egress thread in turn. Each tile sends its thread's 18 operand columns to the match
unit, merges the action unit's nine result columns back three cycles later, and flags
stateful-register dependencies to the action unit. The block is built on ASAP7 for 1.35 GHz at the
slow corner (SS, 0.63 V, 100 C).

![Tile placement by unit, with the M5 and M6 straps](doc/images/tile_units.png)

The tile's placement by unit on the release-1.1 layout (R35, the release run): the PHV enters at
the west edge and leaves at the east, the crossbar sits in the north-west under its operand pins,
the five PHV entries fill the middle band (centre at x 49.7 um, where release 1.0's copies had
theirs at 53.2 um) with the merge beside and east of them and over the result pins in the south, and the
payload's two stages lie in the south-west. The routed tile is in
[doc/images/tile.png](doc/images/tile.png) and the top in [doc/images/top.png](doc/images/top.png).
The tile's pictures are of the release-1.1 layout, which release 1.2 keeps (R37 reproduced it
exactly), and the top's picture and IR maps are of the top on main after release 1.2 (R46).

## Status

**No release is signed off: every release misses the static IR drop.** The design is not signed
off on IR at either level, in release 1.0, 1.1 or 1.2.

Release 1.2 is tagged `v1.2`, on the commit that records its release run
([Release 1.2](runs/release_1_2.rst)): `make signoff` on a clean clone of commit `d7cd3f5` in an
empty build folder (tile sign-off run 24, top sign-off run 25), then `make handoff` and
`make handoff-check`; the commits after `d7cd3f5` change the records and the documents only.
Release 1.2 mends a fault of the register port that releases 1.0 and 1.1 carry: a `reg_rst_n`
pulse of a few ns could reset and release the core side's handshake flags before the `reg_clk`
side had acted, so that a held read returned 0, or a write that waited for a core reset went out
with the address and data of the idle bus. The port now registers the access with its request,
works only on a request that it sees standing, and after its own reset waits to see the
`reg_clk` side in reset and out of it. The top testbench's `reg_reset` run drives the short pulses
that found both cases ([Register port across short reset pulses](runs/register_port_reset.rst)).
The tile is release 1.1's, and the top was laid out again (R38).

Closed in release 1.2, in its release run:

- The tile's whole sign-off (run 24) is SIGNOFF OPEN on `ir` alone, 27 checks passed, with every
  figure as in release 1.1: setup +40.6 ps, hold +0.9 ps, clock slew 41.4 ps, port registers within
  19.3 ps of the mean arrival, DRC and LVS, the mutants (30 of 30, 20 of 20), coverage (100% and
  100%), its figure record (19 of 19) and the die-area goal. Its virus power is 31.34 mW.
- The top's whole sign-off (run 25) is SIGNOFF OPEN on `ir` and `levels`, 28 checks passed: the
  bench with the new test, equivalence, crossings (9 of 9), slack in both modes at all corners
  (setup +29.1 ps at SS, hold +8.1 ps at FF), electrical limits (worst slew 0.238 ns), the timing
  audit (`sdc`, `clocks`, `constrained`, `exceptions`), clock slew 36.8 ps, port registers
  within 19.0 ps of the mean, DRC and LVS, the mutants (29 of 30, 19 of 20), its figure record
  (20 of 20) and both die-area goals. Its virus power is 277.05 mW with each tile at 31.34 mW.
- The tile's IR drop at all eight bump alignments is as in release 1.1: 2.28% to 3.03% on VDD and
  2.00% to 2.98% on VSS, worst `u_tile_5` on VDD and `u_tile_0` on VSS.
- The project's own checks in the same run: flat timing passes in both modes at both corners
  (worst setup +26.5 ps in func at SS, worst hold +5.1 ps at FF, over the tile boundaries +54.7 ps
  and +19.9 ps); skew 29.9 ps in a tile and 47.9 ps across the hierarchy, port registers within
  20.2 ps of the mean arrival flat; no SLVT cell; scan shift through all 175 chains; the
  four-state reset check at both levels; the hand-off views timed afresh within 8 ps of sign-off
  (`make handoff-check`).
- CI: `.ci/run` with an empty HOME and only the system's paths passed 24 of 24 in 741 s on a clean
  clone of commit `d7cd3f5`, beside the release run, and in 533 s on a clean clone of `80c2adc`
  (the release records) on a quiet machine. On main it passed 24 of 24 in 999 s on a clean clone
  of `41049f8` (the records of top run 38), beside top sign-off run 39.

Open, each a row in `signoff/pending`:

- The tile's static IR drop: 3.03% on VDD and 2.78% on VSS at `u_tile_5`'s alignment in tile run
  24 (2.28% to 3.03% on VDD and 2.00% to 2.98% on VSS over the eight), against 1.8%, after three
  approaches: uniform straps, M6 trunks under the bump rows, and the virus current at its cause.
- The top's static IR drop on VSS: 0.61% against 0.6% on main (top run 38; VDD passes at 0.59%),
  at mid-height over `u_tile_3`, where the tiles' current comes down to their M6 pins over three
  sets of M7 pairs (84% of M7 over the tile row, the most its widest straps allow) and M8 and M9
  at their widest and densest.
- `levels`, which needs the tile's sign-off to pass, and `ir_sum`: 3.62% on VDD (`u_tile_5`) and
  3.59% on VSS (`u_tile_0`) against 2.4% on main (3.73% and 3.67% in release 1.2).

Since release 1.2, main lays the top out with hold repair that pads only the ends that miss its
margin, after global routing and in the ECO (`4a450c0`, [Hold padding of the top after the
register-port repair](runs/top_hold_padding.rst)), with the top's M5 pairs 2.7 um apart in place of
5.4 um (`367b339`) and three sets of M7 pairs over the tile row in place of two (`d387d79`)
([M9 over the whole top](runs/top_grid.rst), section "Denser M5 in the head and more M7 over the
tiles"). The RTL and the tile are release 1.2's, and the top's worst IR points lie over `u_tile_3`.
The top (R46, 10,110 hold buffers) was laid out on a new machine, whose build folder was
rebuilt from the sources, and its whole sign-off (top run 38, on commit `d387d79` in the main
build folder, beside tile run 30 on the same tile as release 1.2) is SIGNOFF OPEN on `ir` and
`levels`, 27 passed and its figure record written (run 39 on the same layout: 28 passed, record
20 of 20): setup +24.2 ps at SS, hold +5.4 ps at FF
(inside the register port's scan path), worst slew 0.241 ns, clock slew 37.1 ps, port registers
within 20.8 ps, virus power 277.71 mW (the top's own 27.0 mW). Its IR drop is 0.59% on VDD and
0.61% on VSS, against 0.68% and 0.67% on R43 (run 28), release 1.2's 0.70% and 0.70% and release
1.1's 0.62% and 0.69%, and `make ir-sum` gives 3.62% on VDD (`u_tile_5`) and 3.59% on VSS
(`u_tile_0`). Flat timing, skew, SLVT, scan shift, the four-state reset check and the hand-off
check were run on it in the same build folder (the last column of the table). No release has been
made from it.

Weaknesses of release 1.2, not rows: the top holds 16,300 hold buffers against release 1.1's
11,519, because hold repair also padded ends that met its margin, and the top's IR drop on VDD
rose from 0.62% to 0.70% with them (mended on main as above). Main's top keeps 5.4 ps of hold
in sign-off where release 1.2's kept 8.1 ps, and on R43 its head inputs held a median of 41 ps of
hold at FF in the flow, over chains that serve several skid registers (not measured on R46);
neither was analysed further. The top's own virus power differs from layout to layout by more
than its grid explains (23.2 mW on R43, 27.0 mW on R46, 21.1 to 25.4 mW in the trials), with
more repair buffers where it is higher; this was not analysed. Flat setup through the tile
boundaries fell from +89.8 ps on R43 to +31.4 ps on R46. The top's control
mutants catch 19 of 20: `issued` held at 1 inside `finish` survives, which by the reasoning in the
run record changes nothing at the ports at the specified clocks, and no test was found to catch
it. One trial placement of the new test rests on a cycle count taken from the RTL (a waiting
access issues 14 `clk` edges after `rst_n` rises mid-cycle). The mend had no design review. From
release 1.1 remain: the ECO stage routes two tile nets again by names (`_15548_`, `_08001_`)
that the release-1.0 netlist gave them, which now name other nets; the top's flow reads input
hold up to 5.9 ps better than sign-off, which the ECO stage covers with 9 ps of margin; the
tile's own hold at FF is +0.9 ps, on the payload inputs' budget (flat, over the tile boundaries,
+19.9 ps); the virus power is 31.3 mW per tile,
not the 26 mW that the plan expected.

Release 1.1 (tag `v1.1`, [Release 1.1](runs/release_1_1.rst)) lowered the virus current at its
cause at both levels ([Virus power cuts of release 1.1](runs/virus_cuts.rst)), and release 1.0
(tag `v1.0`, [Release 1.0](runs/release_1_0.rst)) was the first full build to meet every timing
target in sign-off. Both stand OPEN on the same four rows, and both carry the register-port fault. The
table gives each release's own release run. Their benches drove no `reg_rst_n` pulse shorter
than three `reg_clk` cycles, which hid the fault. To build a release again, clone the repository,
`git checkout v1.2` (or `v1.1`, `v1.0`) and run `make signoff` there.

| Target | Limit | Release 1.0 (tag `v1.0`, release run) | Release 1.1 (tag `v1.1`, release run) | Release 1.2 (tag `v1.2`, release run) | Main after release 1.2 (`d387d79`, top run 38) |
|---|---|---|---|---| --- |
| Throughput per thread | 675 Mpps | 675.04 ingress, 675.04 egress (tile run 9) | 675.04, 675.04 (tile run 19) | 675.04, 675.04 (tile run 24) | 675.04, 675.04 (top run 38) |
| Setup at SS, tile | 740.7 ps, slack >= 0 | +38.7 ps (tile run 9) | +40.6 ps (tile run 19) | +40.6 ps (tile run 24) | as release 1.2 (tile run 30) |
| Hold at FF, tile | slack >= 0 | +1.0 ps (tile run 9) | +0.9 ps (tile run 19) | +0.9 ps (tile run 24) | as release 1.2 (tile run 30) |
| Setup and hold, top | slack >= 0 | +15.0 ps, +6.7 ps, 42 of 42 items (top run 10) | +12.3 ps, +8.2 ps, 42 of 42 items (top runs 20 and 21) | +29.1 ps, +8.1 ps, 42 of 42 items (top run 25) | +24.2 ps, +5.4 ps, 42 of 42 items (top run 38) |
| Flat timing across the hierarchy | slack >= 0 | func SS +13.4 / +21.9 ps, FF +183.4 / +6.2 ps; shift SS +953.5 / +22.0 ps, FF +1124.6 / +6.8 ps (`make flat-timing`) | func SS +5.5 / +18.8 ps, FF +180.1 / +5.1 ps; shift SS +956.8 / +18.8 ps, FF +1128.1 / +5.1 ps; over tile boundaries setup +77.3 ps (SS), hold +14.2 ps (FF) (`make flat-timing`) | func SS +26.5 / +18.8 ps, FF +183.4 / +5.1 ps; shift SS +917.5 / +18.8 ps, FF +1112.1 / +5.1 ps; over tile boundaries setup +54.7 ps (SS), hold +19.9 ps (FF) (`make flat-timing`) | func SS +24.2 / +17.5 ps, FF +174.4 / +5.1 ps; shift SS +905.9 / +17.5 ps, FF +1100.2 / +5.1 ps; over tile boundaries setup +31.4 ps (SS), hold +7.6 ps (FF) (`make flat-timing`) |
| Skew within a tile | 60 ps | 18.0 ps (`make skew`) | 29.9 ps derated midpoints (`make skew`) | 29.9 ps (`make skew`) | 29.9 ps (`make skew`) |
| Skew across the hierarchy | 120 ps | 48.5 ps over 65,785 registers (`make skew`) | 54.3 ps over 65,825 registers (`make skew`) | 47.9 ps over 65,828 registers (`make skew`) | 40.5 ps over 65,828 registers (`make skew`) |
| Port registers from the mean arrival | 37 ps (aim 30) | 8.6 ps tile, 27.0 ps flat, 22.4 ps top (runs 9 and 10, `make skew`) | 19.3 ps tile (tile run 19), 34.4 ps flat, over the 30 ps aim at 149 of 12,079 registers (`make skew`), 28.5 ps top (top run 21) | 19.3 ps tile (tile run 24), 20.2 ps flat, none over the 30 ps aim (`make skew`), 19.0 ps top (top run 25) | 19.3 ps tile (tile run 30), 21.1 ps flat, none over the 30 ps aim (`make skew`), 20.8 ps top (top run 38) |
| Clock slew at registers | 60 ps at TT | 30.4 ps tile, 34.9 ps top (runs 9 and 10) | 41.4 ps tile, 35.0 ps top (runs 19 and 21) | 41.4 ps tile, 36.8 ps top (runs 24 and 25) | 41.4 ps tile, 37.1 ps top (runs 30 and 38) |
| Tile utilization | 60% | 57.0% (5,285 um2 of 9,272) | 57.7% (5,350 um2 of 9,278), outline set by the bump rows | as release 1.1 | as release 1.1 |
| Tile die area (goal) | 9,900 um2 | 9,699 um2 | 9,705 um2 | 9,705 um2 | 9,705 um2 |
| Top die area (goal) | 114,000 um2 | 111,889 um2 | 111,897 um2 | 111,897 um2 | 111,897 um2 |
| Tile cells (estimate 37,000) | 50,000 ceiling | 24,704 synthesized | 23,409 synthesized, 32,749 placed | as release 1.1 | as release 1.1 |
| Top's own cells (estimate 24,000) | 20,000 ceiling | 9,795 synthesized (41,346 placed, 17,547 of them hold buffers) | 9,795 synthesized (37,051 placed, 11,519 of them hold buffers) | 9,803 synthesized (40,531 placed, 16,300 of them hold buffers) | 9,803 synthesized (36,421 placed, 10,110 of them hold buffers) |
| SLVT share per level | 28% | 0% at both levels (`make slvt`) | 0% at both levels (`make slvt`) | 0% at both levels (`make slvt`) | 0% at both levels (`make slvt`) |
| Virus power | (none) | 36.50 mW per tile, 319.84 mW in all | 31.34 mW per tile (tile run 19), 277.09 mW in all (top run 21) | 31.34 mW per tile (tile run 24), 277.05 mW in all (top run 25) | 31.34 mW per tile (tile run 30), 277.71 mW in all (top run 38) |
| Static IR drop, tile share | 1.8% at virus power | 4.18% VDD, 3.11% VSS on `u_tile_6` (open) | 3.03% VDD on `u_tile_5`, 2.98% VSS on `u_tile_0`, the worst of all eight (tile run 19 and one `--only power,ir` run per copy) (open) | as release 1.1 (tile run 24 and one `--only power,ir` run per copy) (open) | as release 1.1 (tile run 30 and one `--only power,ir` run per copy) (open) |
| Static IR drop, top share | 0.6% at virus power | 0.71% VDD, 0.81% VSS (open) | 0.62% VDD, 0.69% VSS (top run 21, open) | 0.70% VDD, 0.70% VSS (top run 25, open) | 0.59% VDD, 0.61% VSS (top run 38; VSS open) |
| Sum of the two drops | 2.4% | 4.89% VDD, 4.57% VSS (open) | 3.65% VDD (`u_tile_5`), 3.67% VSS (`u_tile_0`) (`make ir-sum`, open) | 3.73% VDD (`u_tile_5`), 3.67% VSS (`u_tile_0`) (`make ir-sum`, open) | 3.62% VDD (`u_tile_5`), 3.59% VSS (`u_tile_0`) (`make ir-sum`, open) |
| Scan chains | 400 flops of one clock | 381 (tile), 355 (top's own), 87 on reg_clk; 175 chains shift (`make check-scan`) | 381 (tile), 355 (top's own), 87 on reg_clk; 175 chains shift (`make check-scan`) | 381 (tile), 355 (top's own), 87 on reg_clk; 175 chains and 65,911 scan flops shift (`make check-scan`) | as release 1.2; 175 chains and 65,911 scan flops shift (`make check-scan`) |
| Channels between tiles | 10 um | 6.13 um | 6.07 um | 6.07 um | 6.07 um |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels (runs 19 and 21) | 100% and 100% at both levels (runs 24 and 25) | 100% and 100% at both levels (runs 30 and 38) |
| Mutants | 85% and 70% | 30/30 and 20/20 at the tile (29/30 by the design's own testbench alone), 29/30 and 20/20 at the top | 30/30 and 20/20 at the tile (29/30 by its own testbench alone), 29/30 and 20/20 at the top (runs 19 and 21) | 30/30 and 20/20 at the tile, 29/30 and 19/20 at the top (runs 24 and 25) | 30/30 and 20/20 at the tile (run 30), 29/30 and 19/20 at the top (run 38) |

The tile's drop at each of the eight alignments is in [Tile grid](runs/tile_grid.rst) for release 1.0, in [Release 1.1](runs/release_1_1.rst) for release 1.1 and in [Release 1.2](runs/release_1_2.rst) for release 1.2. Per-rail
IR maps of the virus run: [tile VDD](doc/images/ir_phv_tile_VDD.png),
[tile VSS](doc/images/ir_phv_tile_VSS.png) (as `u_tile_5`, tile runs 24 and 30, which drew them alike),
[top VDD](doc/images/ir_phv_top_VDD.png), [top VSS](doc/images/ir_phv_top_VSS.png) (top run 38). Report excerpts are in
`runs/excerpts/`, the run table and records in [runs/](runs/README.rst).

## Layout

| Level | Die (um), release 1.0 | Die (um), releases 1.1 and 1.2 | Core (um), releases 1.1 and 1.2 |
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
