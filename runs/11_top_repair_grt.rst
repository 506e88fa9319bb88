Block on the frozen RTL: repair at global route, grid vias, clock estimate
===========================================================================

Run 11 takes the block from synthesis to GDS on the RTL of commit 8f6a435
(merge stage selects from registers), with the tile of run 07 and the flow
variant ``r11``. It brings four changes from run 10's reports, and records
three trials that were not kept.

Changes
-------

* **Merge stage.** Run 10's worst setup path (-108.6 ps) ran from a receive
  buffer's read pointer through the round-robin pick into the 101-bit stage
  multiplexer (a fan-out of 63 behind 142 ps of wire). The head entry and
  the phase are now one-hot registers, and the multiplexer selects on the
  wants alone, two gates from registers.

* **Grid vias at the bank row.** Run 10's worst static drop (2.73% on VSS)
  sat on the rail at y = 204.12 um, just north of the bank row. The core
  grid's M5 straps started at y = 204.637 um, 0.56 um past the SRAM grid's
  halo of 2 um, so that rail ran 480 um without a via to M5::

      M1 270216 204111 749574 204129      (rail, no VIA12 to VIA45 on it)
      M5 319380 204637 319500 220883      (strap starts above the rail)

  The SRAM grid's halo is now 1 um, half the rows' halo.

* **Clock estimate.** Run 10's clock nets routed on M4 and M5 and came 67 to
  133 ps later than their estimate as M6. The tree is now estimated as M4.
  The leaves split for span now get a buffer each, fed from the leaf net,
  since fed from the driver's input (run 10) they hung 27 to 39 loads on
  the level-3 nets, whose routed slew reached 282 ps.

* **Repair at global route.** ``flow/kf_refit/post_grt.tcl`` repairs slew
  and capacitance on global-route parasitics, writes those parasitics to
  SPEF and reads them back, repairs setup and hold against them with only
  the changed nets estimated again, and routes the block globally once
  more.

* **Shift-mode exception.** With ``test_mode`` at 1 the reset
  synchronizer's flip-flops reach only the multiplexer input that
  ``test_mode`` deselects, so the shift SDC no longer times their inputs
  (run 10: -116.1 ps of hold from ``rst_n``).

Trials not kept
---------------

* **Timing repair on the routed block** (``make top-eco``, on run 10's
  database as ``t10e``). Repair with the extracted SPEF was quick: setup
  from -108.6 to -15.4 ps (estimate, 134 cells resized), and 6,881 hold
  buffers on 3,943 endpoints. The detailed route that followed started over
  on the whole die: its first iteration ended with 19,519 violations after
  35 minutes, no faster than a first route, so it was stopped. The target
  stays for small patches; the hold repair moved to global route.

* **Hold repair with the router's incremental mode open**, on run 10's
  global route (``t10g``): 40 buffers a minute against about 6,000 needed.
  Stopped; the hook now routes globally once after repair instead.

* **A placement region for the port registers.** Placement of run 11 left
  the candidate port about 200 um east of its pins, as in run 10 (median
  x = 209 um), and the input paths from ``candidate_valid`` and
  ``stub_valid`` missed setup by 188 ps at placement and 110 ps after the
  tree (448 endpoints, -36 ns). An exclusive, then an inclusive region
  of 70 um at the west edge for the candidate port and the stub port's
  registers stopped global placement at once::

      [INFO GPL-0017] Fixed instances area:        29384.911 um^2
      [INFO GPL-0019] Utilization:                    -0.805 %
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The placer counted 29,385 um2 of fixed cells into a 5,878 um2 region.
  The region was taken out. The paths stay open (see below).

A first placement with eight threads (``NUM_CORES=8`` on the command line)
gave the same result as the flow's pinned four, to the picosecond.

Placement and tree
------------------

Die 750.114 x 362.070 um as in run 10. Placed with ideal clocks, setup
-187.8 ps and -41.7 ns in all (run 10: -154.5 ps, -1.8 ns), nearly all of it
on the paths from ``candidate_valid`` into the candidate port's 190-bit
head and tail registers::

    candidate_valid (in)               409.62
    wire7609/Y  (BUFx12f)              447.93
    place24356/Y (BUFx6f)              599.79   152 ps, mostly wire
    place24355/Y (BUFx6f)              684.09
    ...                                1025.75  tail_reference_q[9]/D, slack -79.85

With the clock estimated as M4 the builder's leaves reached their registers
from 536.6 to 745.2 ps, and the leaf balance brought them to 722 to 746 ps
with 4,628 delay buffers (run 10: 612 to 640 ps on the M6 estimate). Repair
on placement parasitics then stopped at -108.6 ps of setup with 11,182 hold
buffers.

Global route
------------

No overflow (13.76% of the tracks, 1:28). The hook's repair on the route's
parasitics read back from SPEF::

    [INFO RSZ-0038] Inserted 97 buffers in 111 nets.       (slew, capacitance)
    [INFO RSZ-0032] Inserted 8141 hold buffers.
    worst slack max -127.09
    worst slack min -15.03
    max slew violation count 17

The route after repair had no overflow either.

Detailed route and final
------------------------

Detailed route took 1:59:01 on eight threads (peak 16.2 GB) and ended clean
after seven iterations, the first with 22,764 violations. No antenna
violation. The flow's final report with each corner's SPEF::

    Final setup, slow: WNS -130.5 ps, TNS -6158.9 ps
    Final hold, slow:  WNS -24.6 ps
    Final hold, fast:  WNS -62.7 ps, TNS -2648.0 ps

Sign-off
--------

``signoff run signoff/kf_refit.toml -D variant=r11 -j 4 --only ...`` with
every check but DRC (most of run 10's 65 minutes), coverage and mutants (run
on the same RTL by ``make signoff-function``), frozen, faults and record.
It took 20 minutes and ended ``SIGNOFF PARTIAL``. The excerpt is
``excerpts/11_signoff_top.txt``.

==========================  ======================  ======================
Item                        Run 10                  Run 11
==========================  ======================  ======================
setup, SS                   -108.6 ps, 138 ends     -130.5 ps, 246 ends
hold, FF                    -70.2 ps, 1,544 ends    -70.2 ps, 296 ends
hold, FF, sum               24.3 ns                 3.0 ns
hold, shift, SS             -116.1 ps (rst_n)       -36.1 ps (stub_data)
slew over 320 ps, SS        443 pins, 585.9 ps      102 pins, 536.5 ps
clock-pin slew, TT          130.1 ps                80.0 ps
port skew, SS               63.3 ps                 72.8 ps
IR drop, VDD / VSS          1.81% / 2.73%           1.77% / 1.58%
==========================  ======================  ======================

Passing: lock, size, placement, design, structure, crossings, grid,
parasitics, corners, bench, LVS, power, macros, exceptions, constrained,
SDC, routing, levels and goals. Open: slack, clocks, electrical, IR, equiv
and rtl (the tiles' scan inputs, as in run 10) and gatesim (see below).

The worst setup path runs from ``g_stub_buffer[0]``'s read pointer through
the crossbar's arbiter to ``read1_overwritten_q``, the round trip between a
stub buffer by its tile and the arbiter by the banks. The worst hold paths
start at the ``scan_in`` ports (held at 0 by ``scan_en`` in ``func`` but
timed into the scan inputs) and at ``stub_data``. The slew misses sit on
the SRAM clock feeds: each SRAM's buffer now hangs on a leaf net beside the
registers that drive the SRAM, so a BUFx2 delay chain drives the long wire
to the SRAM.

Gate-level runs
---------------

With the assertion armed after reset, every gate-level run now failed in
cycles 1 to 3 on a result word the bench took before any reset had been
released (``result with tag 135, which is not in flight``), from random and
all-ones starts. The block's outputs are undefined until the first reset,
so the bench now ignores the result port until that release, and keeps
every check after it. ``signoff run signoff/kf_refit.toml -D variant=r11
--only gatesim -j 4``: 88 of 88 runs pass (11 tests on the synthesized and
the final netlist, three random starts and all ones each), and the check
failed only on its pending row, which is removed. The check was not run
again after that.

Own checks
----------

``make own-checks TOP_VARIANT=r11 CHECKS_DIR=build/checks-r11 FLAT_JOBS=2``
(excerpts ``11_flat_timing.txt`` and ``11_clock_insertion.txt``)::

    check-slvt-all     PASS  SLVT share: 175611 of 819399 cells, 21.4%
    check-four-state   PASS  FOUR-STATE PASS
    check-shift-sync   PASS  SHIFT SYNC: PASS: with test_mode at 1, rst_sync_n equals rst_n ...
    check-scan-shift   PASS  SCAN SHIFT: PASS: tile 4 chains, 5039 flip-flops, 1536 cycles, block 16 chains, 93288 flip-flops, 6144 cycles
    check-flat-timing  MISS  FLAT TIMING: MISS: setup -130.51 ps at slow func, hold -15.93 ps at slow func, ..., hold -44.86 ps at fast func
    check-clock-insertion MISS CLOCK INSERTION: MISS: insertion 738.9 ps at slow (limit 595), skew 102.7 ps at slow (limit 100)

Skew over all registers fell from 122.1 to 102.7 ps (SS) and from 116.1 to
93.2 ps (FF). The tiles now end within 652 to 729 ps, the top's registers
within 636 to 739 ps.

RTL freeze
----------

The RTL is frozen at commit 8f6a435. The last changes had their reasons
from run 10's reports (the merge stage's setup path, and the gate-level
runs stopping on an assertion before reset). Run 11 shows two structures
that a later RTL change, now with this report as its reason, would address:
the candidate port's inputs, which pass handshake logic and 200 um of wire
before their first register (a register stage at the pins, with the ready
taken one entry earlier), and the stub-buffer credit round trip through
the crossbar's arbiter.

Next
----

* Candidate and stub input paths: the change above, or a placement region
  once global placement takes one.
* SRAM clock feeds from the undelayed level above the leaf, buffered at
  their source end.
* Hold at the ``scan_in`` and ``stub_data`` ports, and port skew: the port
  registers' leaves.
* Insertion delay and skew: the builder's spread of 210 ps before balance.
* The tile at its outline of 82.512 x 128.520 um, and the block at 750.114
  x 349.110 um.
