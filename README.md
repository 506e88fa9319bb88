# Rockport-KF Kalman refit block

Rockport-KF refits electron candidates for one phi sector of a Level-1 trigger
correlator. It is a hierarchical hard macro on ASAP7 at 1.0 GHz: sixteen
identical Kalman lanes (`kf_tile`) around a top (`kf_refit`) that holds the
candidate dispatcher, a 2,048-stub ring in eight `fakeram_256x64` banks, a
`fakeram7_64x256` coefficient memory, an 8-to-16 stub crossbar and a 16-to-1
result merge. Each lane runs six stub updates and one cluster update per track
on six modulo-scheduled 18x18 multiply-add units, with four interleaved tracks.

![Block floorplan after global placement](runs/kf_refit_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and words are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The block is **not signed off**. The RTL, the reference model, both testbenches
and the constraints are complete at full size; the tile and the block are
placed. Clock trees, routing, GDS and whole sign-off runs are the next work, and
every check that has not passed stands in [signoff/pending](signoff/pending).

## Targets and measured results

TARGETS_TABLE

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
| `make top-place`, `make top-congestion` | block flow to placement, global route congestion |
| `make signoff-function` | sign-off lock, design and bench at both levels |
