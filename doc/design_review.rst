=========================
Rockport-KF Design Review
=========================

1 Method
========

The plan of the block was reviewed before design work, apart from its
writing. The review worked concrete cases through the plan step by step,
among them area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the block's own
hazards, and recomputed its budgets. Only faults that could be shown with a
failing case were kept. The plan was then fixed.

Findings R1 to R14 come from the first review. A second review of the plan,
after the first fixes, found S1 to S6. Later changes to the architecture get
the same kind of review, and their findings are kept in sections 3 to 5.

Tests are named by their testbench and run, for example
``kf_refit_tb +test=reset`` for the top-level testbench and
``kf_tile_tb +test=late`` for the tile testbench. A flow run is named by
its stage and report. A test marked open does not exist yet.


2 Findings
==========

The findings are listed below with their failing case, severity, fix and
covering test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Steps started only on a free-running grid of II cycles, and the
       budget left out the wait for the first grid point. At L = 18 a
       lone candidate took 160 cycles at 6 or 7 multipliers, 163 at 4,
       173 at 8 and about 200 at 5.
     - high
     - The grid restarts for a lone track, L is budgeted at 15 and
       MULTIPLIERS is chosen among 6, 7 and 8 (narrowed by S6). A lone
       candidate takes 138 to 145 of 160 cycles (specification section
       4.4). It took 136 to 143 before the candidate port register and the
       load bus in two stages of section 8.8 of the specification, each of
       which added one cycle.
     - kf_refit_tb +test=lone (result_latency_cycles 145 in the sign-off
       of r22iw, runs/signoff.csv)
   * - R2
     - With a ready registered on both sides of the tile edge, the tile
       sees ready one cycle late, so a result taken in cycle c is still
       offered in c + 1 and taken twice. The dispatcher then counts a
       fifth free context for four, and a later load overwrites a live
       track. A granted stub request repeats the same way.
     - high
     - The request and result ports cross the tile edge with credits,
       two-entry receiver buffers and registered credit pulses. Contexts
       are allocated by number and only the numbered context is freed.
     - kf_tile_tb +test=credits, kf_refit_tb +test=workload and
       +test=backpressure (each tag once)
   * - R3
     - With stubs streaming and result_ready low for 2,000 cycles, a
       waiting candidate is accepted after its stubs were written over
       and reads newer stubs with a clean status. Even without
       back-pressure, the sixth stub of a candidate accepted 1,000 beats
       after its oldest stub is read about 117 cycles later, past the
       window of 1,024 beats.
     - high
     - The window is counted to the read. Every stub read is compared
       with a reference recorded for the candidate, and an overwritten
       stub sets status bit 98. S3 moved the reference to the first
       presentation.
     - kf_refit_tb +test=overwrite, +test=collision and
       +test=backpressure
   * - R4
     - A reset of the block alone for 32 cycles in mid-traffic restarts
       the write pointer at 0 while the matcher keeps counting, so every
       later candidate reads stubs about 1,470 entries away from its
       own. The two sides can also leave reset one beat apart.
     - high
     - Bit 63 of the even-lane stub is a start flag, and a flagged beat
       is written at address 0. After reset the block drops beats until
       a flagged beat, and candidate_ready stays low until that beat is
       written. S1 completes the fix.
     - kf_refit_tb +test=reset
   * - R5
     - A context clock gate opens only on a load or a write-back, and
       neither happens in reset. A context at step 3 therefore runs on
       after reset and returns a stray result, and it stays unknown in a
       four-state simulation.
     - medium
     - Valid bits and step counts sit on ungated flip-flops with
       synchronous reset, and every context gate is enabled while reset
       is asserted.
     - kf_tile_tb +test=reset, kf_refit_x_tb (four-state reset
       simulation, which reads every context's valid bits, step counts
       and status flags by name)
   * - R6
     - The stub of step k + 1 was requested when step k issued and
       arrived 9 cycles later, then waited for step k to write back and
       for its slot. From the tile port to write-back took 27 to 33
       cycles against the cap of 20.
     - medium
     - The stub reaches the tile port as its issue slot opens (S5). L is
       budgeted at 15 so that L + II - 1 stays within 20, and ready
       tracks are served in order of stub arrival.
     - kf_tile_tb +test=lone (step_latency_cycles) and +test=delayed
   * - R7
     - At 8 multipliers (II = 5) and L = 18 a track needed four slots
       per step, so only four busy contexts filled the grid. The idle
       time between candidates gave 16 refits per 39 cycles instead of
       35.
     - medium
     - L is budgeted at 15. This is not enough at II = 5, where the next
       slot at least 16 cycles after an issue is still the fourth (S6).
     - kf_refit_tb +test=workload (interval_cycles against
       planned_interval_cycles)
   * - R8
     - A vertical cut through the bank row of a 60 um band must pass
       about 1,253 wires. Over a 42 um bank only M6 crosses, which
       leaves about 1,309 derated tracks, 96% used before clock and
       power.
     - high
     - The band is 85 um high and the outline about 634 x 313 um, which
       leaves the cut at about half of its tracks.
     - top global route (flow run, overflow at the bank row): no
       overflow in run 10 with 10% reserve on M4 to M7 (91 overflows
       around the crossbar in run 09 with the platform's 25%); floorplan
       check
   * - R9
     - The coefficient staging register had no row number or valid bit,
       so lower(5), lower(9), upper(5) wrote row 5 with the lower half
       of row 9.
     - low
     - The row number and a valid bit are kept, and an upper half for
       another row is dropped.
     - kf_refit_tb +test=config (that sequence, and an upper half
       without a lower half)
   * - R10
     - The ports stayed open for the depth of the reset pipeline after
       rst_n fell, so transfers went into logic that was being reset.
     - low
     - The ports close from the synchronized reset, before the first
       internal register enters reset. S4 makes the closing registered.
     - kf_refit_tb +test=reset (each port from its closing cycle)
   * - R11
     - candidate_ready stayed high while the decode pipeline was full.
     - low
     - candidate_ready falls on a full decode pipeline.
     - kf_refit_tb +test=burst
   * - R12
     - The tile's clock budget of 190 ps was below the 260 to 300 ps of
       clock trees of this size.
     - low
     - The tile gets 260 ps, 540 of 595 ps in all, with the block's own
       trunk and H-tree on M6 and M7. Not achieved. The tile keeps to its
       part (150.3 ps in the view of tile run 17), but the routed block
       r22iw reaches its latest register 734.8 ps after the pin at SS
       against 595 ps, with a skew of 102.3 ps at SS and 108.9 ps at FF
       over all registers against 100 ps. The miss stands as the
       ``clock_insertion`` row of the open sign-off items
       (``signoff/pending``).
     - ``make check-clock-insertion`` on r22iw: MISS
       (runs/excerpts/22iw_own_checks.txt)
   * - R13
     - An allowance of 10% for clock tree and repair cells is exceeded
       by the growth of 8 to 24% that these steps add to blocks of this
       kind.
     - low
     - The allowance is 15%, and the outline is set at RTL freeze from
       the measured area.
     - placement run (utilization report)
   * - R14
     - The top's estimate of 17,000 cells leaves out the SRAM hold
       buffers and the band repeaters.
     - low
     - None to the estimate, which is the requirement's. The count is
       measured after synthesis and after routing, and the planned size
       is corrected if it is off.
     - synthesis and routing runs (cell counts in runs/)
   * - S1
     - After a reset of the block alone, a router that flags only its
       first beat after its own reset never flags again. The block drops
       every beat and candidate_ready stays low for good.
     - high
     - The router must flag every beat that its count places at address
       0, so the block recovers within 1,024 beats of its reset. The
       specification gives the first cycle after reset in which a beat
       is accepted.
     - kf_refit_tb +test=reset
   * - S2
     - A flag repeated at an orbit boundary restarts the ring at address
       0 wherever the pointer is, which shortens the readable window of
       the stubs written just before it.
     - medium
     - In normal operation the flag comes only on a beat that is written
       at address 0 anyway. A flag at any other pointer is a realignment
       and marks every held reference stale.
     - kf_refit_tb +test=realign (two realignments in mid-traffic and
       under back-pressure; added when the sign-off mutant that removes
       the realignment survived +test=overwrite and +test=reset, which
       do not realign)
   * - S3
     - Stubs written over before the candidate was accepted, a full lap
       after its acceptance, across a reset of the block, or while it
       waited in the decode pipeline were read with a clean status.
     - high
     - The reference is recorded when the candidate first appears at the
       port, with a sticky stale bit that a full lap, a realignment, or
       a presentation before the first flag after reset sets. Every held
       reference is checked in every cycle.
     - kf_refit_tb +test=overwrite and +test=collision
   * - S4
     - With reset asserted asynchronously, the handshake outputs could
       change at any time in the cycle and drive neighbours that were
       still running.
     - high
     - rst_n is synchronized for assertion as well as release, and the
       ports are closed from registered reset state. The minimum of 32
       cycles covers the extra cycles.
     - kf_refit_tb +test=reset, with rst_n falling between clock edges
   * - S5
     - Under full load one late stub pushed the other tracks past the
       step latency of 20 cycles.
     - medium
     - The top reads stubs early into a per-tile buffer. Each track
       reserves its next issue slot and releases its stub
       RELEASE_TO_RESPONSE + 1 = 4 cycles before it, so the stub is in
       the tile's port register in the issue cycle. A stub that misses
       its slot takes the next free slot and never displaces another
       track. Such a stub could still wait up to 4 x II - 1 cycles under
       full load, which C1 removes.
     - kf_tile_tb +test=late and +test=delayed
   * - S6
     - At 8 multipliers (II = 5) and L = 15 the next slot at least 16
       cycles after an issue is the fourth, so four contexts cannot keep
       up 7 x II cycles per candidate once a context is idle between
       candidates.
     - medium
     - MULTIPLIERS is chosen among 6 and 7 for rate. At 8 the block
       still builds and computes the same results, but its rate is not
       promised.
     - kf_refit_tb +test=workload at the chosen value


3 Findings on the Changed Plan
==============================

The changes of S1 to S6 (stub release port, synchronized reset assertion,
start-flag duty, references at first presentation, fixed-point definition)
were read again against the requirements only. The findings are listed below
with their failing case, severity, fix and covering test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A stub that reaches the top after the slot reserved for it has
       passed waits for the next free slot, and under full load the other
       tracks hold the next three, so its step takes up to 38 cycles.
     - High
     - The tile holds a late stub in its context and moves the reservation
       by exactly II, a slot no other track can hold yet because slots are
       decided five cycles ahead. The wait is then at most II − 1 and the
       step latency at most L + II − 1 = 20.
     - ``kf_tile_tb +test=late``, ``+test=delayed`` (worst 20 cycles)
   * - C2
     - The shifts of h x c_aa, h x c_ab and h x HC0 (15 and 11) did not
       match the stated LSBs, so S came out 42 times too small in r-phi and
       every realistic track saturated.
     - High
     - SH = 9 in both planes, and the r-z c_tz LSB is t LSB x z LSB x 2^3.
       The model checks a noise-free track against the seed offset.
     - ``model/kf_model.py --self-test``; every bench run
   * - C3
     - A candidate presented in the cycle after its last stub's beat took
       its reference from the count of written beats, while that beat was
       still in the write pipeline, so its own stub read as overwritten.
     - High
     - The reference counts the beat in the stub port register at
       presentation, and a read uses the count of its own cycle, which holds
       every beat that reaches a bank before the read.
     - ``kf_refit_tb +test=overwrite``, ``+test=collision``
   * - C4
     - After a reset of the block alone, a candidate of the matcher (not
       reset) may name stubs of the old count that the block dropped, and
       the read returned an older stub with a clean status.
     - High
     - A fill level counts the beats written since the first flag after
       reset, and until the ring is full a read at or above it is flagged.
     - ``kf_refit_tb +test=reset``
   * - C5
     - On a realignment the write count kept its old low bits, so later
       overwrites were compared against the wrong pointer.
     - High
     - The write count is kept in beats, its low bits are the write
       pointer, and a flagged beat sets them to 0.
     - ``kf_refit_tb +test=overwrite``
   * - C6
     - Reserving the earliest slot for the oldest stub left idle slots
       after each reload, and the rate fell to about 45 cycles per
       candidate.
     - High
     - Slots are decided five cycles ahead, and tracks compete in load
       order. Measured 42.03 cycles for 42 planned.
     - ``kf_refit_tb +test=workload``
   * - C7
     - At 8 multipliers (II = 5) a track steps every fourth slot, so four
       contexts reach about 38.8 cycles per candidate against 35.
     - Medium
     - MULTIPLIERS is 6. At 8 the results are the same and the rate is not
       promised (S6).
     - ``kf_refit_tb +test=workload`` at 6
   * - C8
     - An older late response sent ahead of an on-time one made the
       on-time stub miss its slot in turn.
     - Medium
     - A response due exactly three cycles after its release goes first,
       and late responses take the other cycles, the oldest release first.
     - ``kf_tile_tb +test=late``. At the block level, ``kf_refit_tb`` runs
       the fixed stub buffer without checking release timing, and two
       scratch checks outside the repository found no on-time response
       delayed (a priority test with a stand-in tile, and every release
       of a workload with all stubs on one bank).
   * - C9
     - L = 15 leaves no slack at 6 multipliers if normalizing takes two
       cycles and the multiply-add needs a third stage.
     - Medium
     - With two-stage units, a two-cycle normalize and registered issue
       operands, the schedule generator finds no schedule shorter than
       L = 15 at 6 and 7, and L = 15 is used. No slack is left in L, so
       stage timing is checked at placement.
     - ``scripts/gen_schedule.py --check``; tile placement runs
   * - C10
     - The largest curvature variance (131,071 LSB) is sigma_k of about
       4% of k at 2 GeV, below the spread that bremsstrahlung gives, so
       c_kk and then S saturate for soft electrons.
     - Medium
     - None yet. The saturation status bit marks such tracks. A wider S
       before normalizing and a coarser c_kk LSB would remove it, at a
       change of the arithmetic.
     - Open
   * - C11
     - The seed table's first entry was quoted as 130,055, while its
       formula gives 130,056.
     - Medium
     - The formula is the definition and tests/cases/recip_table.hex
       holds the 64 values.
     - ``model/kf_model.py --self-test``; engine unit test
   * - C12
     - rst_n is asynchronous at the pin, so the first accepted beat after
       reset is uncertain by one cycle, and a flag in that cycle may be
       dropped, which costs up to 1,024 beats.
     - Medium
     - The specification gives N_ACCEPT = 5 with its reference edge, and
       the router sends its first flag no earlier than N_ACCEPT + 1 cycles
       after it releases its own reset. Otherwise the block recovers at
       the next flag.
     - ``kf_refit_tb +test=reset``
   * - C13
     - Transfers in the two cycles before the synchronized reset closes
       the ports are accepted and then lost, and result_valid falls
       without a handshake.
     - Low
     - Stated in the interface document as the behaviour at reset.
     - ``kf_refit_tb +test=reset``
   * - C14
     - The per-tile stub buffers and the reference table were not in the
       top's 17,000-cell estimate.
     - Low
     - The top's cells are measured at synthesis and recorded in runs/.
     - Synthesis record in runs/
   * - C15
     - A flag at an orbit boundary lands on a pointer other than 0 (89,100
       cycles is not a multiple of 1,024), which would mark every held
       reference stale in each orbit.
     - Low
     - The router flags only beats that its count places at address 0.
       This is a duty of the router, stated in the integration notes.
     - Open (router side)


4 Findings on the Changes after the Freeze
==========================================

The three changes of section 8.8 of the specification (candidate port
register, overwrite check one stage later, stub grant from the crossbar's
per-bank read flags) were read against the requirements and the rest of the
plan, and each suspected case was tried in the RTL, in the block bench or
with a cycle model of the port equations. Mutants named below are one-line
edits of a copy of the RTL, run against all 12 block bench runs. No case
broke the RTL; the findings are gaps in the tests and in the documents. The
cases found sound include: no overflow of the skid buffer for any sequence
of valid, pop and open (exhaustive over the port's 8 states); the reference
of the pin cycle equal to the registered one; a candidate presented in the
cycle after its last stub; the first flag after reset; no third request
without an entry, no credit before its entry is free and no head read twice
(the mutant without the bank's mask fails every run); no starvation of
either tile of a column; release to response exactly 3 cycles (about 30,600
held releases over 8 runs); the column resets, which all leave one root in
the same cycle; and the lone latency of 144 cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A candidate first presented in cycle a, with ``candidate_ready``
       low, while the flagged beat of a realignment is at the stub pins in
       the same cycle is marked stale through ``realign`` in a + 2. A
       mutant that uses ``realign_next`` there misses that check, so the
       candidate reads the restarted ring with bit 98 clear, and it passed
       all 12 runs: the one-cycle offset of the port register had no test.
       (With ready high the word's entry check still catches it.)
     - Medium
     - A directed case in the realignment run puts the flagged beat at the
       pins 0, 1 and 2 cycles after a candidate's first presentation, with
       the candidate held across the flag and with a transfer in the next
       cycle, and requires bit 98. The mutant now fails that run on three
       candidates; the other 11 runs do not see it.
     - ``kf_refit_tb +test=realign``
   * - P2
     - A read of beat 0 that wins its bank in the cycle after a
       realignment's beat leaves the stub port register is flagged only
       by ``read1_realign_q``. With that register tied to 0 the read
       comes back clean and all 12 runs pass; the cycle is hard to reach
       from the block's pins.
     - Low
     - A bounded proof on the crossbar that every read granted with
       ``realign`` high or a stale table entry gives ``fill_overwritten``
       three cycles later, with the right tile's fill and track. It passes
       at 12 cycles after reset and fails with the realignment term or
       the stale term removed.
     - ``make check-proofs`` (tests/proofs/kf_crossbar_proof.sby), in CI
   * - P3
     - A candidate that transfers in cycle T with the count of T + 1 equal
       to ref + 1024 has that lap seen only by the skid buffer's entry
       check. Without it, a track that then waits another 1,024 beats
       reads a stub written twice with a clean status; the mutant without
       the entry term passes all 12 runs.
     - Low
     - A directed case in the contexts run, because a bounded proof on the
       candidate port could not reach the lap. From reset the lap comes
       about 1,026 cycles in, so a proof of 12 cycles passed on the RTL
       without the entry term as well, and a run of 1,040 cycles had
       reached cycle 452 after 21 minutes. In the run the block is full
       with the results held, three candidates that share one reference
       wait in the skid head, the skid tail and at the port, and the beat
       that completes their lap is placed 2 cycles before to 1 cycle after
       the next transfer at the port. Four laps put a reference at the
       port, in its transfer cycle, in the port register, in the tail and
       in the head, and bit 98 is required of each. The mutant without the
       entry term now fails the contexts run on the candidate in the port
       register, and the other 11 runs pass it (table below).
     - ``kf_refit_tb +test=contexts``
   * - P4
     - The interface gave 3 cycles from a candidate's transfer to its
       header beat at the tile; with the port register it is 4 (measured
       by a probe in the lone run), so a checker written from the
       interface fails on every candidate.
     - Low
     - Interface section 2.6 now gives 4 cycles.
     - ``kf_refit_tb +test=lone`` (result_latency_cycles 144)
   * - P5
     - The interface's round-robin rule did not say that a bank takes no
       request from the column it served in the cycle before, nor that the
       turn passes one cycle after the win; the second of two requests
       sent in consecutive cycles gets its credit after 4 cycles, not 3,
       with no other contention.
     - Low
     - Interface section 6, case 3, and the timing table of section 5.6
       now state both.
     - Probe in the lone run: 3 cycles in 432 of 456 requests, 4 in the
       rest
   * - P6
     - ``candidate_ready`` counts the word in the port register even when
       the dispatcher takes it from the head of the decode pipeline at
       once, as it does configuration packets, so these go in at 2 words
       per 3 cycles instead of 1 per cycle: a full coefficient load of 128
       packets takes 192 cycles.
       No requirement is broken, and candidates still go in once every
       two cycles.
     - Low
     - None to the RTL. Interface section 2.6 and the integration notes
       state the rate.
     - ``kf_refit_tb +test=config`` (rate not measured)

The crossbar writes a reference into its table with the dispatcher's stale
bit alone, and its own lap and realignment checks skip the cycle of that
write. A lap or a realignment in that cycle was suspected of being lost, and
no fault was found. The dispatcher's stale bit already holds the lap of the
write cycle and the realignment of the cycle after it, and the table's own
checks take over in the cycle after the write. The contexts run places a
lap, and the realignment run a realignment, one cycle before the write, in
it and one cycle after, and bit 98 is required in all six cases. The bench
sees only the pins, so each alignment was confirmed once in a copy of the
bench that also prints the table write and the count inside the block.

The one-line mutants below were each run on a copy of the RTL against all
12 block bench runs. Each failing case prints a line such as ``tag 34:
status bit 98 clear, but a stub was written over before acceptance or its
reference was stale``. The last mutant needs two edits, because the
dispatcher's stale bit and the table's own check both hold the
realignment of the cycle after the write.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Edit of the RTL copy
     - Cases that fail
     - Runs that fail
   * - ``head_stale`` driven by ``head_stale_q`` (candidate port)
     - lap in the table write
     - contexts
   * - ``head_lap`` left out of ``head_stale_now``
     - lap one cycle before the table write, in it, and in the skid head
     - contexts
   * - ``lap`` left out of the table's stale update (crossbar)
     - lap one cycle after the table write, and later in the table
     - contexts
   * - lap term left out of ``entry_stale`` (P3)
     - lap in the port register
     - contexts
   * - ``held_lap`` left out of ``port_stale``
     - lap at the port, also in the transfer cycle
     - contexts
   * - ``tail_lap`` left out of ``tail_stale_now``
     - lap in the skid tail
     - contexts
   * - ``realign_next`` left out of ``entry_stale``
     - realignment one cycle before the table write, and two cases of P1
     - realignment
   * - ``realign_next`` left out of ``head_stale_now``
     - realignment in the table write, and two cases of P1
     - realignment
   * - ``realign`` left out of the table's stale update, with
       ``head_stale`` driven by ``head_stale_q | head_lap``
     - realignment one cycle after the table write, and 31 tracks that
       were in the table at earlier realignments
     - realignment

5 Findings on the Pipeline Changes
==================================

The last three changes of section 8.8 of the specification (top scan segment
after the tile, registered stub request, load bus in two stages) were read
against the requirements, the rest of the specification and the interface,
and worked through the RTL. The 12 block bench runs were repeated with a
monitor outside the repository. At every stub buffer and tile it checks that
no request reaches a full request buffer, that a response comes exactly 3
cycles after its release when the credit of its request came in the cycle
before the release or earlier, and otherwise no earlier than 4 cycles after
both, and it records how long an arrived stub waits for its issue. The top
was synthesized with black-box tiles (``scripts/flow/top_early_synth.sh``)
on this RTL and on the RTL before the request and load registers, to count
its flip-flops. One mutant was run against the 12 runs. The load stages,
the reset branches, the clock gates and the scan hold were reasoned from the
RTL and the flow scripts only, and no layout was built.

The cases found sound include the following:

- No request was dropped, and every response met the release rule, in
  40,313 responses over the 12 runs as the review's monitor counted them
  (1,683 of them late, 1,641 in the stress run). An arrived stub waited at
  most 5 cycles (II - 1), so no step took more than 20 cycles. The lone
  latency is 145 cycles and the interval 42.02 cycles, as stated.
- Without contention a stub is held 6 cycles after its request (7 with a
  beat on its bank pair). Under the workload it is held up to 15 cycles
  after, and 1 stub of 6,132 was late, because the next slot of a loaded
  tile comes 18 rather than 16 cycles after the issue.
- A release sent in the cycle after its request reaches the buffer before
  the stub and is served as late.
- Two loads to tiles in different halves go out in dispatcher order, one
  beat per cycle, and each stage captures only the beats that its own flags
  name. The header cycle blocks the next issue, so loads never overlap.
- The dispatcher, both load stages, the stub buffers and the tiles take
  reset branches of equal depth, so a beat or request in a new register at
  the start of a reset is dropped at both ends, and no register adds to the
  21 cycles of section 6.3 of the specification.
- A context is loaded again only after the merge has taken its result, so
  the tile has sent it. The reference table entry is written 2 cycles before
  the header is at the tile pins and 4 cycles before the first request.
- Each entry gate and the load stage gate take their enable and their data
  from registers of the same cycle. Their test enable is ``scan_en``, and
  every flip-flop behind them is a scan flip-flop.
- The synchronizer's two flip-flops stay outside the chains. The tile views
  are written with ``FREE_SCAN_ENABLE``, so the path from ``scan_in[i]`` to
  the tile's ``scan_in[0]`` has a hold check at the top in mode shift. The
  new order keeps one port-to-first-flip-flop path per chain. The hold miss
  of run 11 on those paths (-70.2 ps at FF from ``scan_in[11]``) is gone in
  r22iw. Its sign-off passes every slack item in both modes
  (runs/excerpts/22iw_signoff_top.txt), flat timing gives +0.42 ps of hold
  at FF in mode shift (runs/excerpts/24_own_checks.txt), and in mode func
  the paths from ``scan_in`` are cut (runs/24_scan_in_exception.rst).

The findings are listed below with their failing case, severity, fix and
covering test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - A mutant that registers ``request_credit`` once more in
       ``kf_stub_buffer`` passes all 12 block bench runs, with a lone latency
       of 145 and an interval of 42.02 cycles. It gives 5 cycles from
       request to credit instead of the 4 of interface section 5.6, and holds
       the stub 1 cycle after the credit instead of 2 (section 5.4). The
       block bench checks results, latency and rate, but no timing of the
       tile ports, on which the late-stub margin of 6 cycles rests. The
       monitor above flags the mutant in the stress run (a late response 3
       cycles after its credit).
     - Low
     - A checker at every tile port for the rules of interface section 5.4
       and the credit rules of section 5.2, in every run. The testbench
       sees only the block pins, and the sign-off counts a hierarchical
       name or a ``bind`` in the bench's files as reaching inside the
       design, so the checker is an assertion module
       (``tb/kf_tile_port_check.sv``) listed with the design's files and
       bound into ``kf_tile``, whose port names every netlist of the block
       keeps. Synthesis and Icarus read it as empty. It requires a credit
       at least 4 cycles after its request, and 4 or 5 cycles after a
       request that waits while no other request of any tile waits (5
       allows for the beat on the bank pair, which the tile ports do not
       show), at most two requests and two results without a credit, one
       request per track until its response and one release per request,
       the response of a held stub exactly 3 cycles after its release, a
       late response after that and at least 4 cycles after its credit,
       and late responses in release order. The RTL as it is meets every
       rule in all 12 runs (40,541 responses, 1,683 of them late). These
       are the same 12 runs of the same RTL as the review's count of
       40,313 above, taken by a different monitor. The late responses
       agree, and the difference of 228 in the totals was not traced.
     - All 12 block bench runs. On a copy of the RTL with the mutant 11 of
       the 12 runs fail (all but ``+test=config``), for example
       ``+test=lone``: ``u_tile_00.u_port_check ... request_credit 6
       cycles after a request of track 0 that met no other request, not 4
       or 5``, and ``+test=workload``: ``u_tile_04.u_port_check ... late
       response for track 0 3 cycles after its release and 3 after its
       credit``.
   * - Q2
     - Section 8.8 of the specification says that every gate enable of a
       stub buffer now starts at a register of the same buffer. The four
       stub gates (``g_stub[track].u_gate``) take their enable from
       ``fill_valid`` and ``fill_track``, which come from
       ``read3_valid_q``, ``read3_south_q`` and ``read3_track_q`` of the
       crossbar, which sit by the banks and not by the buffer. No timing miss on these enables is shown.
       The run 11 reports in ``runs/`` name none.
     - Low
     - Section 8.8 now names the two entry gates only and says where the
       stub gates' enables start. Their timing was read on the routed
       block of run 21 (OpenSTA on the hand-off netlist and SPEF, func mode,
       slow corner, tiles by their Liberty): at the 64 stub gate enables the
       worst setup slack is +384.6 ps (``u_crossbar.read3_valid_q[6]`` to
       stub buffer 6's gate of track 2) and the worst hold slack +199.6 ps,
       so they need no register of their own. The fast corner was not read.
     - Run 21, ``runs/21_top_route.rst``
   * - Q3
     - No document gives the scan chain lengths of this RTL. Section 9 of
       the specification and section 11 of the integration notes give
       93,288 flip-flops, about 5,831 per chain and 58.3 us (run 11), and
       section 8.8 gives 93,646 (trial on run 16). Synthesis of this RTL
       gives 13,710 scan flip-flops of the top's own against 13,022
       (16 x 14 request register bits and 2 x 240 load stage bits, less the
       dispatcher's 16 load valid bits). The chains then hold 5,895 or
       5,896 flip-flops, 94,334 in all, and take about 59.0 us to load. A
       tester program written from the integration notes shifts about 65
       cycles too few.
     - Low
     - The integration notes and section 9 of the specification give
       94,334 flip-flops, 5,895 or 5,896 a chain.
     - ``make check-scan-shift`` on the routed netlists of run 21: 16
       chains, 94,334 flip-flops, shifted through (PASS)
   * - Q4
     - The README's table of targets gives a lone latency of 144 cycles and
       an interval of 42.05 cycles (commit f633f35). The block bench of this
       RTL gives 145 and 42.02.
     - Low
     - The two rows give the figures of this RTL.
     - ``kf_refit_tb +test=lone`` (result_latency_cycles),
       ``+test=workload`` (interval_cycles)
