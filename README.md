# Rockport-KF Kalman refit block

Rockport-KF refits electron candidates for one phi sector of a Level-1 trigger
correlator. It is a hierarchical hard macro on ASAP7 at 1.0 GHz: sixteen
identical Kalman lanes (`kf_tile`) around a top (`kf_refit`) that holds the
candidate dispatcher, a 2,048-stub ring in eight `fakeram_256x64` banks, a
`fakeram7_64x256` coefficient memory, an 8-to-16 stub crossbar and a 16-to-1
result merge. Each lane runs six stub updates and one cluster update per track
on six modulo-scheduled 18x18 multiply-add units, with four interleaved tracks.

![Block after global placement, run 06](runs/kf_refit_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and words are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The block is **not signed off**. The RTL, the reference model, both testbenches
and the constraints are complete at full size. The tile is routed to GDS and
has had a whole sign-off run (SIGNOFF OPEN, two items pending). The block is
floorplanned, placed and globally routed on the routed tile's views; its clock
tree, routing, GDS, flat timing across the hierarchy and sign-off run are the
next work. Every check that has not passed stands in
[signoff/pending](signoff/pending).

## Targets and measured results

The figures come from the runs named in the last column, each described in
[runs/](runs/). The bench, coverage and mutant figures come from `make
signoff-function` on the RTL of commit e1be316, which has not changed since.
Run 03 (tile to GDS and its sign-off run) used the flow as committed in
e43fb33 on that RTL; runs 05 and 06 (block placement and global route) used
commit a1dc14a and the commit that records run 06.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Tile setup, SS 0.63 V 100 C, 1.0 GHz, 30 ps uncertainty | slack >= 0 | +4.8 ps (func), +3.19 ns (shift) | met, tile | run 03, signoff |
| Tile hold, FF and SS, 10 ps uncertainty | slack >= 0 | +8.1 ps (FF), +20.2 ps (SS) | met, tile | run 03, signoff |
| Block setup, tiles by their Liberty | slack >= 0 | placed: -137.9 ps before repair, +2.7 ps after a trial setup repair; -205.7 ps at global route before repair; no clock tree, no hold yet | open | run 06 |
| Timing flat across the hierarchy | slack >= 0 | no flat run yet | open | |
| Block global route, bank row (R8) | no overflow | 33 (all in the bank row); cut 44% to 69% of derated tracks | open | run 06 |
| Block outline | about twice as wide as tall | 760.482 x 365.310 um (2.08) from the routed tile | placed | run 05 |
| Port budgets: candidates 400 ps, stubs 500 ps, results 450 ps | SDC | in constraints/kf_refit_func.sdc; early run judges them | checked early only | `make early-top` |
| Insertion delay over all tiles | <= 595 ps | tile alone 223 ps (SS); block tree not built | open | run 03 |
| Skew over all tiles | <= 100 ps | inside one tile 26 ps; block tree not built | open | run 03 |
| SLVT share of cells | <= 35% | 23.6% routed tile (26.3% placed) | tile met; block open | `make check-slvt-tile`, run 03 |
| Tile utilization | 58% | 55.1% routed (core 82.9 x 133.9 um) | near | run 03 |
| Channels between tiles | <= 12 um | 10 um | met in floorplan | run 04 |
| Static IR drop per rail (tile share 1.5%) | <= 1.5% | 0.92% (tile) | met, tile; block open | run 03 |
| Step latency, stub at tile port to write-back | <= 20 cycles | 15 on time, 20 worst (late stubs) | met | tile bench |
| Result latency, lone candidate | <= 160 cycles | 143 | met | block bench |
| Rate: interval / (7 x II) | <= 1.02 | 42.03 / 42 = 1.0007 at 6 multipliers | met | block bench |
| Tile cells (planned 25,000, ceiling 50,000) | 50,000 | 42,738 synthesized, 47,919 placed | over plan, under ceiling | run 03 |
| Top own cells (planned 17,000, ceiling 34,000) | 34,000 (size bar 1.5 x) | 34,076 in the flow's synthesis, 27,470 in the early netlist's plain mapping | at ceiling | run 05, `make early-top` |
| Mutants caught (tile, block) | 85% / 70% control | 93% / 100%, 90% / 75% | met | signoff mutants |
| Line and branch coverage (tile, block) | 90% | 99.5% / 98.6%, 99.8% / 98.9% | met | signoff coverage |

The tile's whole sign-off run ends in SIGNOFF OPEN with two items pending:
231 pins over the slew limit on constant nets inside the multiply-add units,
and 844 registers of the final netlist not proved against the RTL (synthesis
merged equal select registers). The block has had no clock tree, routing or
sign-off run yet. The chosen `MULTIPLIERS` is 6: at first synthesis the tile
was 42,738 cells at 6, 46,092 at 7 and 49,137 at 8, all far above the planned
25,000, so the smallest value is kept and the planned size is corrected.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout and Python 3. `.ci/run` installs the
Debian packages it uses and fails if one of these tools is missing.

## Commands

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test and vector check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile flow through
global placement with the floorplan and scan check, and `signoff run --early`
on the placed tile and on the synthesized block. Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the model |
| `make bench-tile`, `make bench-top` | the testbench runs under Verilator |
| `make tile-place`, `make tile-report`, `make tile-check` | tile flow to placement, its figures and the floorplan check |
| `make tile-final`, `make tile-views` | tile clock tree, routing and GDS; its LEF and Liberty per corner |
| `signoff run signoff/kf_tile.toml --out build/signoff-tile` | the tile's whole sign-off run |
| `make top-place`, `make top-congestion` | block flow to placement, global route congestion |
| `make signoff-function` | sign-off lock, design, bench, coverage and mutants at both levels |
| `make early-top` | early sign-off of the block on a black-box netlist |

The project's own checks were each seen to fail on a bad input: the model's
self-test and vector check, the floorplan check (on the unplaced database),
the schedule generator's `--check` and the CI tally script. Two of the own checks
exist: `make check-slvt-tile` (SLVT share of the tile) and `make
check-four-state` (Icarus, no unknown on `candidate_ready`, `result_valid` or
`scan_out` after a 32-cycle reset). The second is weak: a missing reset whose
unknown value an earlier reset stage or a closed port hides is not caught, and
the tiles' `scan_out` are constants in RTL. The block's `make signoff` target,
the own scripts for flat timing, clock insertion over all tiles and scan
shift, and the hand-off views of the block do not exist yet; they are listed
in signoff/pending.
