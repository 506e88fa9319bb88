# Rockport-KF Kalman refit block

Rockport-KF refits electron candidates for one phi sector of a Level-1 trigger
correlator. It is a hierarchical hard macro on ASAP7 at 1.0 GHz: sixteen
identical Kalman lanes (`kf_tile`) around a top (`kf_refit`) that holds the
candidate dispatcher, a 2,048-stub ring in eight `fakeram_256x64` banks, a
`fakeram7_64x256` coefficient memory, an 8-to-16 stub crossbar and a 16-to-1
result merge. Each lane runs six stub updates and one cluster update per track
on six modulo-scheduled 18x18 multiply-add units, with four interleaved tracks.

![Block after detailed routing, run 10](runs/kf_refit_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and words are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The block is **not signed off**. The RTL, the reference model, both testbenches
and the constraints are complete at full size. The tile is routed to GDS and
its whole sign-off run ends in **SIGNOFF PASS** (run 07). The block is routed
to GDS on that tile (run 10): its own flip-flops are scan flip-flops in 16
chains, its own clock trunk and H-tree feed the tiles, global route has no
overflow and detailed route ends with no violation. Its whole sign-off run
ended in **SIGNOFF FAIL**, where every failing check failed only on a stale
pending row; those rows are removed, so the same inputs would end OPEN (not
rerun). DRC (sampled windows), LVS, routing, antenna, power, the grid,
placement, macros, crossings, levels, the benches, coverage and mutants
pass; setup
(-108.6 ps), hold (-70.2 ps at FF), signal slew, port skew and clock-pin slew,
static IR drop (2.73% on VSS), the gate-level runs (an assertion armed before
the tiles' reset arrives) and the equivalence of the tiles' scan inputs are
open. Every check that has not passed stands in
[signoff/pending](signoff/pending) with its figure. RTL freeze is not
declared: the routed block's worst setup paths (merge stage, stub-buffer
credit) call for RTL changes.

## Targets and measured results

The figures come from the runs named in the last column, each described in
[runs/](runs/). Run 07 (tile to GDS and its whole sign-off) used the RTL and
tile flow of commit eb60806. Run 10 (block to GDS, its whole sign-off run and
the own checks) used the same RTL with the block flow of commit 88cfed4 and
the tile of run 07; its database is the flow variant `t10`, so its sign-off
run is `signoff run signoff/kf_refit.toml -D variant=t10 --out
build/signoff-top`. Bench, coverage and mutant figures of the block come
from that run, those of the tile from run 07's.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Tile setup, SS, 1.0 GHz, 30 ps uncertainty | slack >= 0 | +8.6 ps (func) | met | run 07, signoff |
| Tile hold, FF and SS, 10 ps uncertainty | slack >= 0 | +9.1 ps (FF), +24.6 ps (SS) | met | run 07, signoff |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met | run 07 |
| Block whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on stale pending rows only (OPEN once they are removed, not rerun); open items in [signoff/pending](signoff/pending) | open | run 10, signoff |
| Block setup, SS, tiles by their Liberty | slack >= 0 | -154.5 ps placed; +3.5 ps after the tree and repair (placement parasitics); -109.3 ps at global route; -108.6 ps routed (138 endpoints) | open | run 10, signoff |
| Block hold, FF and SS | slack >= 0 | -27.8 ps after the tree with 14,199 hold buffers; -70.2 ps at FF routed (1,544 endpoints); shift mode -116.1 ps on rst_n into the reset synchronizer | open | run 10, signoff |
| Timing flat across the hierarchy | slack >= 0 | setup -108.6 ps at SS (func); hold -52.4 ps at SS and -70.2 ps at FF (func), -99.7 ps at SS (shift); load bus dispatcher to tile 7 -78.2 ps setup; crossbar responses +125.0 ps setup, -37.1 ps hold at FF; merge +36.6 ps setup, -19.6 ps hold at FF | open | `make check-flat-timing`, run 10 |
| Block global route, bank row (R8) | no overflow | 0 overflows (10% reserve on M4 to M7) | met | run 10 |
| Block detailed route | no violation | 0 after 7 iterations (1:56 on 8 threads); LVS and antenna pass | met | run 10, signoff |
| Block outline | about twice as wide as tall | 750.114 x 362.070 um (2.07) | met | run 10 |
| Insertion delay over all tiles, SS | <= 595 ps | 728.6 ps at the latest register (tile 12); tiles 0 to 7 end at 660 to 668 ps, tiles 12 to 15 at 723 to 729 ps | missed | `make check-clock-insertion`, run 10 |
| Skew over all tiles, SS and FF | <= 100 ps | 122.1 ps (SS), 116.1 ps (FF) over all registers; 26.4 ps (SS) inside each tile; 115.3 ps (SS) over the top's own registers | missed | `make check-clock-insertion`, run 10 |
| Top's own clock: insertion, skew | limits of the sign-off | pass; port skew 63.3 ps against 50 ps and clock-pin slew 130.1 ps against 60 ps fail | open | run 10, signoff |
| Signal slew | <= 320 ps | 443 pins over at SS, worst 585.9 ps | open | run 10, signoff |
| SLVT share of all cells | <= 35% | 21.5% (174,545 of 813,574 cells, routed block and tiles) | met | `make check-slvt-all`, run 10 |
| Tile utilization | 58% | 55.6% routed (core 81.648 x 132.300 um) | missed by 2.4 points | `make check-utilization` |
| Channels between tiles | <= 12 um | 9.984 to 10.032 um | met | `make check-channels` |
| Static IR drop per rail | <= 1.5% | tile 0.94%; block 1.81% (VDD), 2.73% (VSS) | open, block | run 07, run 10 |
| Scan chains shift, both levels | every chain | tile: 4 chains, 5,039 flip-flops; block: 16 chains, 93,248 flip-flops, routed netlists | met | `make check-scan-shift`, run 10 |
| Gate-level runs of the block | pass | 0 of 18: the tiles' issue_on_grid assertion fires before the tiles' reset arrives | open | run 10, signoff |
| Step latency, stub at tile port to write-back | <= 20 cycles | 15 on time, 20 worst (late stubs) | met | tile bench |
| Result latency, lone candidate | <= 160 cycles | 143 | met | block bench |
| Rate: interval / (7 x II) | <= 1.02 | 42.03 / 42 = 1.0007 at 6 multipliers | met | block bench |
| Tile cells (planned 25,000, ceiling 50,000) | 50,000 | 41,448 synthesized, 47,005 placed | over plan, under ceiling | run 07 |
| Top own cells (planned 17,000, ceiling 34,000) | 34,000 (size bar 1.5 x) | 34,739 in the flow's synthesis | over plan, under the size bar | run 09, signoff size |
| Mutants caught (tile, block) | 85% / 70% control | tile 93% / 100% (run 07); block 86.7% / 85.0% (run 10), survivors listed in the sign-off report | met; the survivors have no better test yet | signoff mutants |
| Line and branch coverage (tile, block) | 90% | 99.5% / 98.5%, 99.8% / 98.9% (commit eb60806); block coverage passes again in run 10 | met | signoff coverage |

The chosen `MULTIPLIERS` is 6: at first synthesis the tile was 42,738 cells
at 6, 46,092 at 7 and 49,137 at 8, all far above the planned 25,000, so the
smallest value is kept and the planned size is corrected. Run 07 reused its
first attempt's synthesis and placement for the two later layout attempts,
so a clean `make tile-views` at the committed settings has not been run.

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
| `make top-final` | block clock tree, routing and GDS on the tile's views |
| `make top-repair-trial` | setup repair of the placed block in the sign-off view, as a trial |
| `make signoff-function` | sign-off lock, design, bench, coverage and mutants at both levels |
| `make early-top` | early sign-off of the block on a black-box netlist |

`make signoff` builds both levels to GDS, runs the whole sign-off of each
level and then `make own-checks`. It has not been run as one command from a
clean checkout (about six hours on this machine); in run 10 its block steps
were run one by one on the flow variant `t10` (`make top-final
TOP_VARIANT=t10`, the block's sign-off run, `make own-checks
TOP_VARIANT=t10`), on the tile of run 07. The project's own checks are:

| Target | What it checks |
|---|---|
| `make check-flat-timing` | timing across the hierarchy in sta, every tile linked to the tile's routed netlist and parasitics, both corners and modes |
| `make check-clock-insertion` | insertion delay and skew per tile and over all tiles from the flat clock arrivals |
| `make check-slvt-tile`, `make check-slvt-all` | SLVT share of the tile and of all cells |
| `make check-utilization`, `make check-channels` | tile utilization, channel widths of the block |
| `make check-scan-shift` | a pattern shifted through every chain of both levels at gate level (Verilator) |
| `make check-four-state` | no unknown control output after reset (Icarus) |
| `make own-checks` | all of the above, one verdict line each |

Each was seen to fail on a bad input (`make check-bad-inputs` keeps the quick
cases), as were the model's self-test and vector check, the floorplan check,
the schedule generator's `--check` and the CI tally script. The four-state
check is weak: a missing reset whose unknown value an earlier reset stage or
a closed port hides is not caught, and the tiles' `scan_out` are constants in
RTL. The block parts of these checks ran on the routed block of run 10
(`TOP_VARIANT=t10`); on the default variant `base` they fail until that
variant is routed. The shift-mode flat
sessions hold `scan_en` at the scan flip-flops' SE pins, not at the port,
because OpenSTA passes no clock through a clock gate whose SE is held
constant.
