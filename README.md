# Rockport-KF Kalman refit block

Rockport-KF refits electron candidates for one phi sector of a Level-1 trigger
correlator. It is a hierarchical hard macro on ASAP7 at 1.0 GHz: sixteen
identical Kalman lanes (`kf_tile`) around a top (`kf_refit`) that holds the
candidate dispatcher, a 2,048-stub ring in eight `fakeram_256x64` banks, a
`fakeram7_64x256` coefficient memory, an 8-to-16 stub crossbar and a 16-to-1
result merge. Each lane runs six stub updates and one cluster update per track
on six modulo-scheduled 18x18 multiply-add units, with four interleaved tracks.

![Block after detailed routing, r22if; r22iw differs from it only in six cells' threshold voltage](runs/kf_refit_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and words are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst) and the project's
own checks in [doc/checks.rst](doc/checks.rst). Runs are recorded in
[runs/](runs/), the open items in [signoff/pending](signoff/pending) and the
burn-down by class in [runs/burndown.csv](runs/burndown.csv).

## Status

Both levels pass the `signoff` command and flat timing is met, but the
design is not signed off as a whole: the insertion delay and the skew
miss their limits, and `make signoff` has not yet run through from a clean
checkout. The RTL was frozen at commit 8f6a435 and changed since only for
reasons from run reports (specification section 8.8).

* **Tile, t17:** **SIGNOFF PASS**, 27 checks, recorded (run 17). `make
  signoff` has since built it again twice from an empty build folder, on
  two machines, with the same figures. Its recorded sign-off stage at
  commit d47cedf, which holds the worst step over every bench run to 20
  cycles and plants a 22-cycle step fault, gave **SIGNOFF PASS, 28
  checks** (runs/excerpts/26_signoff_tile.txt), and `--release` on the
  earlier rebuild gave SIGNOFF PASS, 28 checks
  (runs/excerpts/25_signoff_tile.txt).
* **Block, r22iw** (run 22's routed block after three ECO passes and
  threshold swaps, runs/23_release_build.rst): whole sign-off with
  `--record` at commit 83dd480, with the func-mode scan input exception of
  run 24: **SIGNOFF PASS kf_refit, 29 checks**
  (runs/excerpts/24_signoff_top.txt), setup +11.3 ps at SS, hold met at
  every corner, DRC 0 judged markers, sign-off's LVS check (every pin and
  port on its net in the GDS), IR 1.16% and 1.27% (an estimate: the SRAM
  models are abstract). Before the
  exception, at commit 7148979, the same layout had SIGNOFF PASS with 29
  checks, and its release run (`--release`, at commit 50f8e6a) SIGNOFF PASS
  with 30 checks (runs/excerpts/22iw_signoff_top_release.txt).
* **Flat timing** (own check, r22iw with the func-mode scan input
  exception of runs/24_scan_in_exception.rst): met at SS and FF in both
  modes, setup +9.55 ps and hold +0.42 ps worst
  (runs/excerpts/24_own_checks.txt).
* **Open** (signoff/pending): the insertion delay is 734.8 ps
  against 595 ps and the skew 102.3 and 108.9 ps against 100 ps, after the
  three attempts listed there; `candidate_ready`'s clock-to-output in the
  hand-off Liberty is 9 to 11 ps short.
* **Weaknesses** (signoff/pending): hold is closed only by the ECO passes
  on the routed block (`hold_after_tree`), and the ECO's repair judges the
  nets it changes by placement estimates (`eco_route`).
* **Not yet done:** `make signoff` has not run through
  (runs/25_make_signoff.rst). On its second day it had built the tile, the
  block r22, its three ECO passes and the threshold swaps r22iw (setup
  +10.6 ps, hold +3.1 ps at FF in the flow's final report; this block
  differs from the recorded r22iw, as its route ran at eight threads and
  the ECO script has grown since), but that build was lost with the
  machine before the block's sign-off ran. On 2026-12-27 at 21:28 the
  command started a third time from an empty build folder. It built the
  tile again (run 17's figures; SIGNOFF PASS, 28 checks) and the block r22
  up to global route with the second day's figures, and its detailed route
  was stopped by the end of the day's work.
  The stages are deterministic at their pinned thread counts, so the rest
  of the chain (the block's detailed route, three ECO passes, threshold
  swaps, the block's sign-off and the own checks, about 10 hours) is
  expected to repeat the second day's figures; it continues from the saved
  stages when the command runs again on the same build folder. The block's `--release` run, the
  hand-off from this build and release 1.0 wait for it. The databases of
  the recorded r22iw were lost with an earlier machine; its figures stand
  in the records.

## Targets and measured results

Block figures come from r22iw (runs/23_release_build.rst): run 22's routed
block (run 21's placement, block flow of commit 3228817, tree, routes and
GDS with the flow of commit d47c3d7), three ECO passes (flows of commits
b7c7eab, a21890e and f63a479) and threshold swaps (flow of commit
60194e3), on the tile of run 17. Sign-off figures are its whole run with
`--record` at commit 83dd480 (`runs/signoff.csv`); flat timing, insertion
and skew come from its own checks at commit 5c354ad
(runs/excerpts/24_own_checks.txt), scan shift and the other own checks
from those of run 23 (runs/excerpts/22iw_own_checks.txt). Tile
figures come from run 17 (tile flow of commit 6fa1647), rebuilt in the
same way and signed off again with `--release`
(runs/excerpts/23_signoff_tile_release.txt).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded (run 17); `--release` on the rebuilt tile: SIGNOFF PASS, 28 checks, every figure equal to the record | met | run 17, t17 |
| Tile setup SS, hold FF and SS | slack >= 0 | sign-off: +22.9 ps; +6.3 ps (FF), +27.4 ps (SS); the flow's own final report: hold +8.8 ps (FF), +28.1 ps (SS) | met | run 17 |
| Block whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded at commit 83dd480 (run 24); before the scan input exception, `--release`: SIGNOFF PASS, 30 checks | met | r22iw |
| Block setup, SS, tiles by their Liberty | slack >= 0 | +11.3 ps (the crossbar's bank address from stub buffer 0's read pointer); r22if -25.8 ps before the threshold swaps | met | r22iw, signoff slack |
| Block hold, SS, TT and FF | slack >= 0 | met in both modes: +7.9 ps at SS, +12.4 ps at TT, +1.9 ps at FF | met | r22iw, signoff slack |
| Timing flat across the hierarchy | slack >= 0 | setup +9.55 ps at SS func (the crossbar's bank address); crossbar request +523.8, response +143.7, merge +260.0, load +18.9 ps; hold +4.85 ps at SS and +0.42 ps at FF; `scan_in`'s 16 paths cut in func mode by an exception that `make check-scan-in-func` proves (r22iw before it: -20.0 ps on `scan_in[8]`) | met | r22iw, `make check-flat-timing`, run 24 |
| Block detailed route | no violation | 0 after the ECO's route (r22if, 1:18 at 8 threads); the threshold swaps route nothing; sign-off's routing and LVS checks pass | met | r22iw |
| Block DRC (KLayout deck) | no violation | 0 judged markers in 532 of the die's 2,660 windows (the 19 rule classes that stock blocks break are not judged) | met | r22iw, signoff drc |
| Block outline | about twice as wide as tall | 750.114 x 349.110 um (2.15), at the frozen tile outline | met | run 21 |
| Insertion delay, SS | <= 595 ps | 734.8 ps at the latest register (a tile 11 register), 555.0 ps for the top's latest at FF | missed | r22iw, `make check-clock-insertion` |
| Skew over all registers, SS and FF | <= 100 ps | 102.3 ps (SS), 108.9 ps (FF) over all registers; 37.0 to 37.2 ps (SS) inside each tile | missed | r22iw, `make check-clock-insertion` |
| Port registers near their mean arrival | sign-off clocks | the worst of 442 port registers 38.3 ps from their mean at SS (limit 50) | met | r22iw, signoff clocks |
| Clock-pin slew, TT | <= 60 ps | 54.0 ps worst at TT | met | r22iw, signoff clocks |
| Signal slew | <= 320 ps | none over at any corner (worst 315 ps at SS) | met | r22iw, signoff electrical |
| Static IR drop per rail | <= 1.5% | block 1.16% (VDD), 1.27% (VSS), each tile with the 16.66 mW of its own run, the SRAMs at assumed figures (an estimate: their models are abstract); tile 0.99% | met | r22iw, run 17 |
| Equivalence and RTL match of the block netlist | pass | pass | met | r22iw |
| Gate-level runs of the block | pass | 24 of 24 (synthesized and final netlists) | met | r22iw, signoff gatesim |
| Scan chains shift | every chain | tile 4 chains, 5,039 flip-flops; block 16 chains, 94,334 flip-flops, routed netlists | met | r22iw, `make check-scan-shift` |
| Step latency, stub at tile port to write-back | <= 20 cycles | 15 on time, 20 worst over every run (`bench_max_step_latency_cycles`); the tile bench fails a timed step over 20, but times only a sample of the steps (signoff/pending `step_latency_sample`) | met | tile bench |
| Result latency, lone candidate | <= 160 cycles | 145 | met | block bench |
| Rate: interval / (7 x II) | <= 1.02 | 42.02 / 42 = 1.0005 at 6 multipliers | met | block bench |
| Tile cells (planned 25,000 in the requirements, 42,738 after first synthesis; ceiling 50,000) | 50,000 | 41,448 synthesized, 46,328 routed | over plan, under ceiling | run 17 |
| Top own cells (planned 17,000) | sign-off size check | 36,950 in the flow's synthesis (sign-off figure `synth_cells`); the size check passes | met | run 21, signoff size |
| Tile utilization | 58% | 57.8% routed | met | run 17 |
| Channels between tiles | <= 12 um | 9.984 to 10.032 um | met | `make check-channels` |
| SLVT share of all cells | <= 35% | 22.3% (176,809 of 792,490 cells, routed block and tiles) | met | r22iw, `make check-slvt-all` |
| Mutants caught (tile, block) | 85% / 70% control | tile 93% / 100%; block 28 of 30 and 18 of 20, survivors 2, 29, 91 and 105 reasoned in spec 9 | met | signoff mutants |
| Line and branch coverage | 90% | tile 99.5% / 98.6%; block pass | met | signoff coverage |
| Hand-off views read back | no difference | every view built; 6 differences, all `candidate_ready`'s clock-to-output, 9 to 11 ps shorter in each Liberty view than in OpenSTA | open | r22iw, `make handoff-readback` |

The chosen `MULTIPLIERS` is 6: at first synthesis the tile was 42,738 cells
at 6, 46,092 at 7 and 49,137 at 8, all far above the planned 25,000, so the
smallest value is kept and the planned size is corrected.

What limits the misses, in short: the insertion delay is bound by the 223 ps
from the southwest corner to the band's middle plus an H-tree of 262 to 301
ps and the tile's 150 ps; `candidate_ready`'s short Liberty arc is the 19.2 ps
of wire between its last buffer and the pin, of which the timing model
keeps 8.2 ps.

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
crossbar's bounded proof, the four-state reset simulation, the benches from random register values
(`make check-random-start`), the bad inputs of
these RTL checks (`make check-bad-inputs-rtl`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels (with the tile's planted
faults), the tile flow through
global placement with the floorplan and scan check, `signoff run --early`
on the placed tile and on the synthesized block, and the block's floorplan
rules (pin sides and layers, clock corner, tile rows and orientation, bank
pairs) on a floorplan that the flow's own scripts build from the early
netlist, with their bad inputs. Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the model |
| `make bench-tile`, `make bench-top` | the testbench runs under Verilator |
| `make tile-place`, `make tile-report`, `make tile-check` | tile flow to placement, its figures and the floorplan check |
| `make tile-final`, `make tile-views` | tile clock tree, routing and GDS; its LEF and Liberty per corner |
| `signoff run signoff/kf_tile.toml -D variant=t17 --out build/signoff-tile-t17` | the tile's whole sign-off run (the block's sign-off reads its report there) |
| `make top-place`, `make top-congestion` | block flow to placement, global route congestion |
| `make top-final` | block clock tree, routing and GDS on the tile's views |
| `make top-eco TOP_VARIANT=V` | timing repair on V's routed block into the variant Ve (or `ECO_VARIANT`), then its final report and GDS |
| `make top-eco-route TOP_VARIANT=V ECO_VARIANT=E` | routes E's saved repair again (its `6_0_eco_placed.odb`), then its final report and GDS |
| `make top-eco-vt TOP_VARIANT=V VT_VARIANT=E` | setup and hold repair of V's routed block by threshold swaps alone (to SLVT for setup, to the next slower twin for hold) into E, then its final report and GDS |
| `make top-repair-trial` | setup repair of the placed block in the sign-off view, as a trial |
| `make signoff-function` | sign-off lock, design, bench, coverage and mutants at both levels, and the tile's planted faults |
| `make early-top` | early sign-off of the block on a black-box netlist |
| `make check-floorplan-early-top`, `make check-floorplan-top` | the block's floorplan rules on the early floorplan (landing checks) and on the final database (own checks) |
| `make handoff` | the block's views for chip integration in `build/handoff/` from the final databases of `TOP_VARIANT` and `TILE_VARIANT` (by default r22iw and t17, the build that `make signoff` signs off): GDS, LEF, Liberty at SS, TT and FF, netlists with and without fill, decap and tap cells, SPEF, func and shift SDCs, the tile's netlist and SPEF for flat timing, and `MANIFEST.txt` |
| `make handoff-readback` | the views read back: LEF against the GDS and both netlists, each Liberty against OpenSTA on the netlist and SPEF, each SDC against the netlist |

`make signoff` builds the build that is signed off from the committed
files and runs sign-off on it: the tile `t17` (`make tile-views`), then its
whole sign-off with `--record` in the background beside the block `r22`
(`make top-final`), the three ECO passes `r22i`, `r22ie` and `r22if`
(`make top-eco` with the settings of runs/22ie_top_eco_passes.rst), the
threshold swaps `r22iw` (`make top-eco-vt`), then the block's whole
sign-off with `--record` and, beside it, `make own-checks`. Each layout
stage and sign-off run is done again only when the content of its inputs
(RTL, benches, constraints, sign-off files, flow scripts and the stage
before) has changed since it last passed (`scripts/flow/stage.sh`, stamps
in `build/stamps`), so the command restarts at the first stage that
changed or never passed, whatever the files' dates. A flow stage stopped
with unchanged inputs continues from the flow's last saved step; an ECO
pass starts again from its source database. Measured on 2026-12-27
(runs/25_make_signoff.rst): tile 1.4 hours (with other work beside it),
tile sign-off 8 minutes, block 4.1 hours, the ECO passes 2.1, 1.9 and 1.5
hours; from earlier runs, the threshold swaps 0.5 and the block's sign-off
with the own checks beside it about 1: about 13 hours in all, more than
one day's work. The project's own checks (`make own-checks`) and their
bad inputs are described in [doc/checks.rst](doc/checks.rst).
