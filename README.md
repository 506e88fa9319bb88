# Rockport-KF Kalman refit block

Rockport-KF refits electron candidates for one phi sector of a Level-1 trigger
correlator. It is a hierarchical hard macro on ASAP7 at 1.0 GHz: sixteen
identical Kalman lanes (`kf_tile`) around a top (`kf_refit`) that holds the
candidate dispatcher, a 2,048-stub ring in eight `fakeram_256x64` banks, a
`fakeram7_64x256` coefficient memory, an 8-to-16 stub crossbar and a 16-to-1
result merge. Each lane runs six stub updates and one cluster update per track
on six modulo-scheduled 18x18 multiply-add units, with four interleaved tracks.

![Block after detailed routing, r22i (run 22 repaired by the ECO and routed)](runs/kf_refit_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and words are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst) and the project's
own checks in [doc/checks.rst](doc/checks.rst). Runs are recorded in
[runs/](runs/), the open items in [signoff/pending](signoff/pending) and the
burn-down by class in [runs/burndown.csv](runs/burndown.csv).

## Status

The block is **not signed off**; the tile is. The RTL was frozen at commit
8f6a435 and changed since only for reasons from run reports (specification
section 8.8).

* **Tile, run 17:** **SIGNOFF PASS** at the frozen outline, 27 checks,
  recorded; the release run (`--release`) also gives SIGNOFF PASS, 28
  checks (runs/excerpts/17_signoff_tile_release.txt).
* **Block, r22i** (run 22's routed block repaired again by the ECO and
  routed, flow of commit b7c7eab, runs/22e_top_eco_route.rst): routed
  without a router violation. Sign-off run without DRC, bench, coverage
  and mutants (`--only`, runs/excerpts/22i_signoff_top.txt): LVS, clocks
  (port skew, clock-pin slew), equivalence, RTL match, IR and gate-level
  runs and the routing check (no marker, short or open) pass. Open: setup
  -47.3 ps at SS (3 endpoints), hold -5.5 ps at TT and -10.6 ps at FF (7
  endpoints), 10 pins over the slew limit at SS; DRC not run on it.
* **Block, r22e** (run 22's ECO, routed from its saved repair): the
  last run recorded with `--record` (runs/excerpts/22e_signoff_top.txt),
  SIGNOFF FAIL with 23 checks passed: three shorts of the trunk's nets
  (LVS, routing), M4.AUX.3 beside the trunk (DRC), setup -67.1 ps, hold
  -33.1 ps, port skew 59.9 ps, 25 slew pins. M6.W.3 is gone with the trunk
  at three times the width on M6 and M7.
* **Block, run 22**: whole sign-off without `--record`
  (runs/excerpts/22_signoff_top.txt), SIGNOFF OPEN, 26 checks pass.
* **ECO** (`make top-eco`, `make top-eco-route`, specification 7.4): its
  route now finishes (the nets whose pins stopped the router with DRT-1231
  lose their wires first, and the trunk is routed again in the same run).
  Its view still misjudges nets that the repair changes: on r22i it read
  +6.6 ps setup and -2.4 ps hold at FF, the routed block -47.3 ps and
  -10.6 ps.

## Targets and measured results

Block sign-off figures come from r22i (`runs/22e_top_eco_route.rst`): run
22's routed block (run 21's placement, block flow of commit 3228817, tree,
routes and GDS with the flow of commit d47c3d7) repaired and routed again
with the flow of commit b7c7eab, tile of run 17, put through
`signoff run signoff/kf_refit.toml -D variant=r22i -D tile_variant=t17
--only ...` without DRC, bench, coverage and mutants, at commit f2eacb7.
DRC, bench, coverage and mutant figures come from r22e's whole run with
`--record` at commit bc4c92b, whose figures `runs/signoff.csv` holds. Flat
timing, insertion, skew and scan shift come from r22i's own checks
(`make own-checks TOP_VARIANT=r22i`). Tile figures come from run 17
(tile flow of commit 6fa1647).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; `--release`: SIGNOFF PASS, 28 checks | met | run 17 |
| Tile setup SS, hold FF and SS | slack >= 0 | +22.9 ps; +6.3 ps (FF), +27.4 ps (SS) | met | run 17 |
| Block whole sign-off | SIGNOFF PASS | r22e, recorded: SIGNOFF FAIL, 23 checks pass; failed: lvs, routing; open: drc, slack, clocks, electrical. r22i without DRC: open slack and electrical, the rest run passes | open | r22e, r22i |
| Block setup, SS, tiles by their Liberty | slack >= 0 | -47.3 ps, 3 of 33,035 endpoints (stub buffer 8's read pointer to the crossbar's bank address); r22e -67.1 ps | missed | r22i, signoff slack |
| Block hold, SS, TT and FF | slack >= 0 | met at SS, -5.5 ps at TT (1 endpoint), -10.6 ps at FF (7 endpoints) in both modes; r22e -28.7/-28.5/-33.1 ps | missed | r22i, signoff slack |
| Timing flat across the hierarchy | slack >= 0 | setup -49.0 ps at SS (load bus to tile 15 -9.4 ps; crossbar request +523.8, response +144.1, merge +260.7 ps); hold met at SS, -10.6 ps at FF (crossbar response into tile 11 -1.8 ps, load bus +2.1 ps, merge +4.4 ps); run 21: setup -67.4 ps, hold -41.6 ps | missed | r22i, `make check-flat-timing` |
| Block detailed route | no violation | r22i: 0 after the ECO's route (1:21 at 12 threads); LVS and sign-off routing pass (no marker, short or open); run 22: 0 after 49 iterations | met | r22i |
| Block DRC (KLayout deck) | no violation | r22e: 132 markers of M4.AUX.3 and 2 of M5.AUX.3 beside the trunk, where its route had shorted band nets into the trunk, in 532 sampled windows; M6.W.3 gone; not run on r22i | missed | r22e, signoff drc |
| Block outline | about twice as wide as tall | 750.114 x 349.110 um (2.15), at the frozen tile outline | met | run 21 |
| Insertion delay, SS | <= 595 ps | 738.4 ps at the latest register (a tile 11 register), 558.5 ps for the top's latest at FF; run 21: 706.8 ps | missed | r22i, `make check-clock-insertion` |
| Skew over all registers, SS and FF | <= 100 ps | 102.1 ps (SS), 108.6 ps (FF) over all registers; 34.1 to 34.2 ps (SS) inside each tile; run 21: 110.0 ps and 108.5 ps | missed | r22i, `make check-clock-insertion` |
| Port registers near their mean arrival | sign-off clocks | pass (r22e: 59.9 ps against 50 ps) | met | r22i, signoff clocks |
| Clock-pin slew, TT | <= 60 ps | pass (`u_load_east.load_data[15]` buffered by the ECO) | met | r22i, signoff clocks |
| Signal slew | <= 320 ps | 10 pins over at SS (worst 333.1 ps at `place17753/Y` on the west load bus), none at TT and FF; `scan_out[0]` buffered | missed | r22i, signoff electrical |
| Static IR drop per rail | <= 1.5% | block 1.16% (VDD), 1.27% (VSS); tile 0.99% | met | r22i, run 17 |
| Equivalence and RTL match of the block netlist | pass | pass | met | r22i |
| Gate-level runs of the block | pass | 24 of 24 (synthesized and final netlists) | met | r22i, signoff gatesim |
| Scan chains shift | every chain | tile 4 chains, 5,039 flip-flops; block 16 chains, 94,334 flip-flops, routed netlists | met | r22i, `make check-scan-shift` |
| Step latency, stub at tile port to write-back | <= 20 cycles | 15 on time, 20 worst | met | tile bench |
| Result latency, lone candidate | <= 160 cycles | 145 | met | block bench |
| Rate: interval / (7 x II) | <= 1.02 | 42.02 / 42 = 1.0005 at 6 multipliers | met | block bench |
| Tile cells (planned 25,000, ceiling 50,000) | 50,000 | 41,448 synthesized, 46,328 routed | over plan, under ceiling | run 17 |
| Top own cells (planned 17,000) | sign-off size check | 36,950 in the flow's synthesis (sign-off figure `synth_cells`); the size check passes | met | run 21, signoff size |
| Tile utilization | 58% | 57.8% routed | met | run 17 |
| Channels between tiles | <= 12 um | 9.984 to 10.032 um | met | `make check-channels` |
| SLVT share of all cells | <= 35% | 22.3% (176,764 of 791,746 cells, routed block and tiles) | met | run 21, `make check-slvt-all` |
| Mutants caught (tile, block) | 85% / 70% control | tile 93% / 100%; block 28 of 30 and 18 of 20, survivors 2, 29, 91 and 105 reasoned in spec 9 | met | signoff mutants |
| Line and branch coverage | 90% | tile 99.5% / 98.6%; block pass | met | signoff coverage |

The chosen `MULTIPLIERS` is 6: at first synthesis the tile was 42,738 cells
at 6, 46,092 at 7 and 49,137 at 8, all far above the planned 25,000, so the
smallest value is kept and the planned size is corrected.

What limits the misses, in short: the ECO repairs on placement estimates
for the nets it changes, and the route then differs from them by tens of
picoseconds on long band nets (r22i: +6.6 ps setup in the repair's view,
-47.3 ps routed), so its setup, hold and slew fixes on those nets fall
short; the insertion delay is bound by the 223 ps from the southwest corner
to the band's middle plus an H-tree of 262 to 301 ps; DRC has not been run
on the block whose trunk was routed again (r22i).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3. `.ci/run` installs the
Debian packages it uses and fails if one of these tools is missing.

## Commands

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test and vector check, the synchronizer proof, the
crossbar's bounded proof, the four-state reset simulation, the bad inputs of
these RTL checks (`make check-bad-inputs-rtl`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile flow through
global placement with the floorplan and scan check, and `signoff run --early`
on the placed tile and on the synthesized block. Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the model |
| `make bench-tile`, `make bench-top` | the testbench runs under Verilator |
| `make tile-place`, `make tile-report`, `make tile-check` | tile flow to placement, its figures and the floorplan check |
| `make tile-final`, `make tile-views` | tile clock tree, routing and GDS; its LEF and Liberty per corner |
| `signoff run signoff/kf_tile.toml --out build/signoff-tile-m6` | the tile's whole sign-off run |
| `make top-place`, `make top-congestion` | block flow to placement, global route congestion |
| `make top-final` | block clock tree, routing and GDS on the tile's views |
| `make top-eco TOP_VARIANT=V` | timing repair on V's routed block into the variant Ve (or `ECO_VARIANT`), then its final report and GDS |
| `make top-eco-route TOP_VARIANT=V ECO_VARIANT=E` | routes E's saved repair again (its `6_0_eco_placed.odb`), then its final report and GDS |
| `make top-repair-trial` | setup repair of the placed block in the sign-off view, as a trial |
| `make signoff-function` | sign-off lock, design, bench, coverage and mutants at both levels |
| `make early-top` | early sign-off of the block on a black-box netlist |
| `make handoff` | the block's views for chip integration in `build/handoff/` from the final databases of `TOP_VARIANT` (default `base`) and `TILE_VARIANT` (default `m6`): GDS, LEF, Liberty at SS, TT and FF, netlists with and without fill, decap and tap cells, SPEF, func and shift SDCs, the tile's netlist and SPEF for flat timing, and `MANIFEST.txt` |
| `make handoff-readback` | the views read back: LEF against the GDS and both netlists, each Liberty against OpenSTA on the netlist and SPEF, each SDC against the netlist |

`make signoff` builds both levels to GDS, runs the whole sign-off of each
level and then `make own-checks`. It has not been run as one command from a
clean checkout: in run 21 the block's flow took about three hours from
synthesis to GDS (its detailed route alone 1:47 at 10 threads) and its whole
sign-off run over an hour, which with the tile's flow does not fit one
session, and its stages rebuild from scratch when the checkout's dates
change. In run 21 its block steps were run one by one on the flow variant
`r21` (`make top-place`, then each later stage with `make top-do-STAGE`,
the block's whole sign-off run with `--record`, and `make own-checks`), on
the tile of run 17. The project's own checks (`make own-checks`) and their
bad inputs are described in [doc/checks.rst](doc/checks.rst).
