Scan input exception in functional mode
=======================================

The last flat setup miss of r22iw was ``scan_in[8]`` into tile 8's first
scan flip-flop (``u_tile_08/u_control/hold_count[1]``, pin SI) at -20.0 ps
in func mode (runs/23_release_build.rst). Func mode holds ``scan_en`` at 0
by case analysis, so that SI pin is never selected, but OpenSTA applies the
SDFH cell's SI setup check whatever SE holds. The path was therefore timed
against the port's 500 ps budget although nothing it carries is captured.
The layout is unchanged by this run: the block is still r22iw and the tile
t17.

Constraint and proof
--------------------

``constraints/kf_refit_func_scan.sdc`` cuts every path from ``scan_in`` in
func mode. Sign-off, the flat timing check and the hand-off SDC of func mode
read it after ``kf_refit_func.sdc``. The flow does not read it, so the
layout stages' inputs are unchanged and the stamps of ``make signoff`` stay
valid (the Makefile now names the four SDCs that the flow reads, which
gives the same digest as the folder did). The timing models for hand-off
do not read it either, so that ``scan_in`` keeps its arcs there.

``make check-scan-in-func`` (scripts/checks/scan_in_func.py) proves the
exception on the routed netlists of both levels, the tile's netlist linked
into each of the 16 copies. Each ``scan_in`` bit is followed through
buffers and inverters only. It must reach nothing but SI pins of scan
flip-flops, each flip-flop's SE must come from the ``scan_en`` port through
buffers without inversion, and the func SDC must hold ``scan_en`` at 0 by
case analysis. On r22iw and t17:

::

    SCAN IN FUNC: PASS: 16 scan_in bits reach 16 SI pins only (in 16 tile
    copies, through 134 buffers and inverters), each flip-flop's SE comes
    from scan_en without inversion, and constraints/kf_refit_func.sdc
    holds scan_en at 0

It was first seen to fail on three bad inputs (``make check-bad-inputs``):
the block netlist with ``scan_in[8]`` also driving a logic input
(``_37115_/D``, an OR4), the tile netlist with every SE pin tied to 1 (16
problems), and the shift SDC in place of the func one.

A review of the exception and its proof, made for this run apart from
their writing, traced every ``scan_in`` bit on r22iw and t17 through
any cell and found the exception sound: each bit ends at exactly one
SDFHx1 SI pin, whose SE comes from ``scan_en`` through buffers, and no
latch, clock pin, ICG test pin or output port is reached. It ran the script
on 28 netlist and SDC edits. Three kinds passed wrongly and are mended:

* The SDC was read by a line pattern, which a ``set_case_analysis`` in the
  flow's branch, behind a comment ending in a backslash, inside ``if {0}``
  or overridden later still satisfied. The script now runs the func SDC
  files in tclsh as sign-off reads them, with ``FREE_SCAN_ENABLE`` unset and
  the commands that matter recorded, requires ``scan_en`` at 0 at the end,
  and fails on any full false path that is not from ``scan_in`` alone.
* An instance connected by position was skipped without a word. Such a
  connection list, and a cell that is in no Liberty file, now fail.
* The flat check accepted any endpoint in ``scan_in``'s fanout. It now fails
  unless each is the SI pin of an SDFH cell.

Three further bad inputs were added, each seen to fail: the func SDC with
its case analysis moved into the flow's branch, the exception widened to
``stub_valid``, and a tile netlist with a buffer on ``scan_in[0]`` connected
by position. The review's minor points (a misleading message for an SE from
a tile bus bit, a traceback on an empty SE connection, ``power_down_function``
read as a function) are mended too. All four flat sessions were run again with
the SI test in the flat check and gave the same figures; one slow func
session on the block netlist with ``scan_in[8]`` also driving an OR4 input
(and ``FLAT_UNANNOTATED_MAX=100`` for the one net that the edit leaves
partly annotated) failed as it must: ``scan_in[*] reaches
g_stub_buffer[12].u_stub_buffer.full_q[1]$_SDFF_PN0_/D, which is no scan
flip-flop's SI pin``. That case takes a flat session (8 minutes, 14 GB), so
it is not among the quick cases of ``make check-bad-inputs``.

Sign-off with the exception
---------------------------

Three runs were needed to get the constraint into a form that sign-off
accepts.

* The first whole run with ``--record`` (the full false path, commit
  4c56b50) was stopped by a full disk (see below). Its second try failed
  on crossings alone. A false path makes ``scan_in`` an asynchronous input
  in sign-off's reading, and 16 crossings ``scan_in[k]`` to
  ``u_tile_k.scan_in[0]`` had no ``[[crossing]]`` entry. They are now listed
  as scheme ``static`` in func mode, with the proof named in the reason.
* A bound of one period from the pin (``set_max_delay 1000
  -ignore_clock_latency`` with ``set_false_path -hold``, as ``rst_n`` has)
  was tried in place of the full false path. It failed slack by 462 ps at
  SS on 16 endpoints, because the port's input delay is referred to the
  mean register arrival (736 ps), which the bound does not ignore. The full
  false path was kept.
* With the full false path and the crossing entry, ``--only
  crossings,constrained,exceptions,sdc,clocks,slack`` passed all six
  checks (setup +11.3 ps, hold +1.9 ps, 6 exceptions covering 22
  endpoints). The whole run with ``--record`` followed at commit 83dd480:
  SIGNOFF PASS kf_refit, 29 checks, with every figure as before but the
  exceptions (6 covering 22 endpoints, against 5 covering 6) and the timed
  endpoints (66,289 against 66,305), since the 16 SI pins are no longer
  timed in func mode (runs/excerpts/24_signoff_top.txt).

The flat timing check counted the 16 SI pins as unconstrained endpoints and
failed on them. It now accepts, in func mode only, the endpoints in the
fanout of ``scan_in`` (``FLAT_CUT_FROM``) and prints how many it accepted.

Flat timing
-----------

The flat sessions of r22iw were run again with the exception. The table
compares the slow func session with that of runs/23_release_build.rst.

=============================  ==========================  ==========================
Figure, SS func                r22iw, run 23               r22iw with the exception
=============================  ==========================  ==========================
setup WNS                      -20.0 ps (scan_in[8] to SI)  +9.55 ps
worst setup endpoint           u_tile_08 ... hold_count[1]  u_crossbar.bank_address[20]
hold WNS                       +4.9 ps                     +4.85 ps
endpoints cut from scan_in     0                           16
=============================  ==========================  ==========================

The worst flat setup path is now the crossbar's bank address from stub
buffer 0's read pointer, the path that sign-off reads at +11.3 ps with the
tiles' Liberty views. The other sessions are in
runs/excerpts/24_own_checks.txt.

Incidents
---------

The first whole sign-off run filled the disk. The project's folders may use
about 133 GB here (``df`` read 132 GB used and 7.2 MB free on a 252 GB
volume), and seven old sign-off folders of about 8 GB each were still kept.
The run crashed on its drc, power and ir checks, and the clean clone's
``make signoff`` died with it. The sign-off folders of r21, r22, r22e,
r22i, r22ie, r22if, r22iv and the first r22iw run were deleted (their
excerpts are committed), which left 59 GB free.

The clean clone's block stage was then started again, and 1:11 into its
detailed route the kernel stopped it for lack of memory (16.6 GB peak),
while a whole sign-off run (about 9 GB) and a flat timing session (14 GB)
ran beside it. The stage was started a third time at 22:52, and at
00:22, 49 minutes into its detailed route, it was stopped the same way
while two sign-off runs (the block's ``--release`` of r22iw in the main
build, and the tile's recorded run in the clean clone) ran beside it. A
flat session or a second sign-off run must not run beside the block's
detailed route, which peaks at 16.6 GB. The block's ``--release`` run was
stopped to free memory and has not been run again with the exception.

``stage.sh`` now keeps the folders of a stage that was stopped with
unchanged inputs, so that the flow continues from its last saved step: the
fourth start of the block stage (00:27) found synthesis to global route up
to date and began at detailed routing.

make signoff in the clean clone
-------------------------------

The sign-off runs are stages of ``make signoff`` now, and the tile's comes
right after the tile's layout. In the clean clone (``/var/cache/rockport/
clean``, its build folder empty at the start of run 23) the tile's
recorded sign-off passed as that stage:

::

    SIGNOFF PASS kf_tile: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record
    stage signoff-tile: passed, stamp build/stamps/signoff-tile.sha256

Its 13 figures, written to the clone's ``runs/signoff.csv``, left that file
unchanged against the committed record of run 17, so the tile built by
``make signoff`` equals the recorded one in every figure. ``lock`` is not
applicable there, since the clone has no locked limits beside it to compare
with. The block's layout stage had not finished when this record was
written.

Hand-off views and what was not run
-----------------------------------

The hand-off views of r22iw were built again at commit 5c354ad (the
manifest reads it as dirty, since doc/integration.rst was being edited)
and read back (runs/excerpts/24_handoff_readback.txt). The func SDC now
carries the false path from ``scan_in``, and it reads setup +11.3 ps and
hold +7.9 ps at SS on the hand-off netlist and SPEF. The six differences are
those of run 23, ``candidate_ready``'s clock-to-output 8.6 to 11.0 ps short
in each Liberty view. Its path ends in 19.2 ps of wire at SS from the last
buffer (``wire15501``, BUFx16f, 16.9 fF) to the pin, with the slew rising
from 27.9 to 68.1 ps, and the model's arc keeps 8.2 ps of that (OpenSTA's
report_checks on the hand-off netlist and SPEF, against the Liberty
value).

The other own checks (scan shift, four-state, utilization, channels, SLVT)
do not read the SDC and were not run again; their figures stay those of
runs/excerpts/22iw_own_checks.txt.
