=============================================
Rockport-KF Kalman Refit Block: Specification
=============================================

1 Design
========

The Rockport-KF block refits electron candidates for one phi sector of the
Level-1 correlator. A candidate carries a seed helix, six stub addresses and a
matched calorimeter cluster. The block stores the sector's stubs in a ring of
2,048 entries, hands each candidate to one of 16 identical Kalman lanes
(tiles), runs six stub updates and one cluster update there, and returns the
refit track with its chi-square. The correlator carries nine blocks, one per
phi sector.

The block is a hierarchical hard macro on ASAP7 with one clock (``clk``) and
one reset (``rst_n``). Its ports, handshakes and the words seen at them are
given in *Rockport-KF Interface*. This document gives the function, the
arithmetic, rate and latency, reset, clocking, floorplan and test. The
reference model ``model/kf_model.py`` is the executable form of sections 2
and 3, and the two must agree.

1.1 Hierarchy
-------------

The hierarchy has two levels. Their module and instance names are fixed
because the sign-off limits use them. The requirements plan the tile at
about 25,000 cells. Its first synthesis gave 42,738 cells at six
multipliers, and the planned size was corrected to that count (section 10).
The tile of run 17 holds 41,448 cells after synthesis (that of run 07) and
46,328 once placed and routed.

=====================  ==========  ===========================  =============
Level                  Module      Instances                    Planned cells
=====================  ==========  ===========================  =============
Tile (Kalman lane)     kf_tile     16, u_tile_00 to u_tile_15   42,738 each
Top                    kf_refit    1                            17,000 own
=====================  ==========  ===========================  =============

Tiles u_tile_00 to u_tile_07 form the north row and u_tile_08 to u_tile_15
the south row, each numbered from west to east. The top holds nine SRAM
macros behind two wrapper modules, listed below.

==================  ================  ===========================  ==========================
Wrapper             Macro             Instances                    Contents
==================  ================  ===========================  ==========================
kf_stub_bank        fakeram_256x64    8, u_bank_0 to u_bank_7      stub ring, 256 x 64 each
kf_coef_memory      fakeram7_64x256   1, u_coef                    one coefficient row per
                                                                   eta bin
==================  ================  ===========================  ==========================

1.2 Parameters
--------------

The parameters below are set in ``kf_pkg``. Only ``MULTIPLIERS`` is chosen
by the designers, and it changes rate and latency, never a result.

=====================  ==============================  =======================================
Parameter              Value                           Meaning
=====================  ==============================  =======================================
MULTIPLIERS            6                               multiply-add units per tile (6, 7 or 8),
                                                       section 10
II                     ceil(36 / MULTIPLIERS) = 6      initiation interval of the step engine
STEP_LATENCY (L)       15 at 6 and 7 multipliers,      cycles from issue to write-back
                       16 at 8
RELEASE_TO_RESPONSE    3                               cycles from a stub release to its
                                                       response at the tile
R_CAL                  2580 (1290 mm)                  radius code of the cluster update
=====================  ==============================  =======================================


2 Function
==========

2.1 Data flow
-------------

Stubs arrive from the stub router two per cycle and are written into the
ring. Candidates and configuration packets arrive from the track-cluster
matcher on one valid/ready stream and are decoded in arrival order. For each
candidate the dispatcher reads the coefficient row of its eta bin, picks a
tile with a free track context and loads the candidate into it in two beats.
The coefficient memory is read exactly once per candidate, and the part of
the row that the second beat carries is held in a register until then.

The tile requests the six stubs of the candidate one at a time from the top.
The top reads them from the banks and holds each in a per-track buffer until
the tile releases it into its step. The tile runs seven steps per track, one
for each stub (steps 1 to 6, in the order of the stub addresses in the
packet) and one for the cluster (step 7). After step 7 the tile sends the
result word to the merge, which passes results from all 16 tiles to the
result port.

2.2 Candidate stream
--------------------

The type field of a candidate stream word selects one of four actions.

=====  =========================  ============================================
Type   Packet                     Action
=====  =========================  ============================================
01     candidate                  refit, with the coefficient row of its eta
                                  bin as it stands when the packet is decoded
10     coefficient lower half     held in the staging register
11     coefficient upper half     writes the row if it matches the staged row
00     unknown                    accepted and dropped
=====  =========================  ============================================

The staging register holds the lower half, its row number and a valid bit.
The coefficient memory is written only by the pair of a lower half and an
upper half with the same row number, so a row is never written from the
halves of two different rows. The rules are:

- A lower half replaces the staged half and row number and sets the valid
  bit.
- An upper half whose row number equals the staged one, while the valid bit
  is set, writes the full row and clears the valid bit.
- An upper half with another row number, or with the valid bit clear, is
  dropped. The staged half is kept.
- A candidate never reads the staging register. A candidate that arrives
  between the two halves of a row reads the old row, and a candidate after
  the upper half reads the new row.

For example, the sequence lower(5), lower(9), upper(5), upper(9) leaves row 5
unchanged and writes row 9. Packets take effect in arrival order. The
coefficient memory is not initialized by reset, so each row that a
candidate uses must be written after power-up.

2.3 Stub ring
-------------

The ring holds 2,048 stubs. Stub address ``A`` selects bank ``A[2:0]`` and
row ``A[10:3]``. Each accepted beat writes its even lane at the write
pointer and its odd lane at the pointer plus one, and then advances the
pointer by two. The two stubs of a beat therefore always fall in different
banks. The start flag, the realignment and the overwrite check are given in
section 5.

A stub stays readable until the ring has advanced 1,024 beats past it. The
window is counted to the cycle in which the block reads the stub, so the
time a candidate waits at the port or in a tile counts against it. A stub
that is written over before it is read is still used, and the result carries
the overwrite status bit.

2.4 Tile
--------

Each tile holds four track contexts. A context contains the state, the
covariance, the chi-square, the coefficient row, the cluster, the stub
addresses and the tag of one track. The tile requests the first stub of a
track on the load header beat and the stub of step k + 1 when step k issues,
with at most one outstanding request per track. It releases each requested
stub exactly once, and the top delivers a stub that it already holds exactly
RELEASE_TO_RESPONSE cycles after the release.

The steps of all tracks share one step engine of ``MULTIPLIERS`` two-stage
multiply-add units. The issue rules are given in section 4.2. After step 7
the tile sends the result word and the context number to the merge. A
finished context waits under back-pressure and is reused only after the top
loads a new candidate into it.

2.5 Result merge
----------------

The merge has one stage per tile column along the band and a two-entry
output buffer at the east edge. A weighted round-robin gives every tile an
equal share of the result port under back-pressure. Results of different
tiles leave in the order the merge takes them, which need not be the
candidate order.


3 Arithmetic
============

The arithmetic is exact integer arithmetic and the RTL must match the
reference model bit for bit. The number of multipliers does not change any
result.

3.1 Notation
------------

All state, covariance, measurement and coefficient values are 18-bit two's
complement numbers (s18), and each product is a signed 18 x 18 product of
two s18 operands. The two operators below define all rounding and limiting.

- ``sat(x)`` limits ``x`` to the range -131,072 to 131,071. A ``sat`` that
  changes its argument sets the saturation flag.
- ``rnd(P, s) = floor((P + 2^(s-1)) / 2^s)`` for ``s >= 1`` rounds half up,
  also for negative ``P`` (``rnd(-5, 1) = -2``, ``rnd(-7, 2) = -2``,
  ``rnd(-2, 2) = 0``), and ``rnd(P, 0) = P``.

Every sum inside one operation is exact, and only the final ``sat`` limits
it.

3.2 Scales
----------

The least significant bit of each quantity is listed below. Stub and cluster
measurements use the scale of the matching state parameter, and radii are
unsigned 12-bit codes.

========================  ==================  ========================================
Quantity                  Symbol              LSB
========================  ==================  ========================================
curvature                 k                   2^-28 rad/mm
azimuth at the beam line  phi0                2^-17 rad
tan lambda                t                   2^-14
z at the beam line        z0                  2^-5 mm
stub and cluster phi      m (r-phi)           2^-17 rad
stub and cluster z        m (r-z)             2^-5 mm
stub radius               r                   0.5 mm, unsigned 12 bits
r-phi covariance          c_kk                (k LSB)^2 x 2^6
                          c_kphi              k LSB x phi LSB x 2^3
                          c_phiphi            (phi LSB)^2
r-z covariance            c_tt                (t LSB)^2 x 2^4
                          c_tz                t LSB x z LSB x 2^3
                          c_zz                (z LSB)^2 x 2^2
chi-square                chi                 1/16
========================  ==================  ========================================

The ranges follow from the LSBs. The curvature covers 4.9 x 10^-4 rad/mm,
which is a transverse momentum of 1.2 GeV at 3.8 T. The z range of
4,096 mm holds the cluster z at R_CAL up to tan lambda 3. A coefficient
expands to a variance in the LSB of the covariance term that it adds to.

3.3 Coefficient row and expansion
---------------------------------

A coefficient row holds seven updates of 36 bits. Update j (1 to 7) sits at
row bits ``[36*(j-1) +: 36]`` with the fields below, and row bits 255 to 252
are reserved.

======  ==========  =================================================
Bits    Field       Use in update j
======  ==========  =================================================
5:0     res_phi     R of the r-phi plane (measurement variance)
11:6    res_z       R of the r-z plane
17:12   scat_phi    Sc of the r-phi plane (scattering on c_kk)
23:18   brem        E of the r-phi plane (bremsstrahlung, times abs(k))
29:24   scat_z      Sc of the r-z plane
35:30   scat_zt     E of the r-z plane (times abs(t))
======  ==========  =================================================

Update 1 has no noise term, so its four noise fields hold the seed variances
instead (section 3.4). A 6-bit code ``c`` expands to

``X(0) = 0``, ``X(c) = min((4 + c[1:0]) << c[5:2], 131071)`` for ``c > 0``.

The expansion has two mantissa bits, so it spans 4 to 131,071 in steps of at
most 25%. A few values are given below as a check.

======  ======  ======  =======  =======  =======
Code    1       4       45       59       60
======  ======  ======  =======  =======  =======
X       5       8       10,240   114,688  131,071
======  ======  ======  =======  =======  =======

3.4 Initial context
-------------------

At load the context takes the seed ``k``, ``phi0``, ``t`` and ``z0``, the
chi-square and status are cleared, and the covariance is set from update 1
of the row.

=============  ==============  ==========  ================
Plane          c_aa            c_ab        c_bb
=============  ==============  ==========  ================
r-phi          X(scat_phi_1)   0           X(brem_1)
r-z            X(scat_z_1)     0           X(scat_zt_1)
=============  ==============  ==========  ================

3.5 Kalman step
---------------

The two planes have the same structure. In each plane ``a`` is the slope-like
parameter and ``b`` the offset, with the constants below.

=======  =====  ====  ==================  ====  ====  =====  ====  =======================
Plane    a      b     h at the stub       SP    SH    SY2    SA    m
=======  =====  ====  ==================  ====  ====  =====  ====  =======================
r-phi    k      phi0  -r                  12    9     0      13    stub or cluster phi
r-z      t      z0    +r                  10    9     2      15    stub or cluster z
=======  =====  ====  ==================  ====  ====  =====  ====  =======================

Steps 1 to 6 use the stub's radius code as ``r``, and step 7 uses R_CAL.
Step j takes ``R = X(res_j)`` of the plane and the noise coefficients of
update j + 1 (``Sc = X(scat_phi_{j+1})`` and ``E = X(brem_{j+1})`` in r-phi,
``Sc = X(scat_z_{j+1})`` and ``E = X(scat_zt_{j+1})`` in r-z). Step 7 has
``Sc = E = 0``. The magnitude operand is ``|a|c = min(|a|, 131071)``, and
clamping ``a = -131072`` sets the saturation flag.

Each plane computes the 18 operations below in dependency order, with one
product each, so a step has 36 products. All values are taken before the
step except where a later operation names an earlier result.

====  ======  =================  =========================================  =========  =========
No.   Result  Product            Operation                                  r-phi      r-z
====  ======  =================  =========================================  =========  =========
1     HC0     h x c_aa           sat(c_ab + rnd(h c_aa, SH))                s = 9      s = 9 
2     HC1     h x c_ab           sat(c_bb + rnd(h c_ab, SH))                s = 9      s = 9 
3     y       h x a              sat(m - b - rnd(h a, SP))                  s = 12     s = 10
4     q       E x abs(a)c        sat(Sc + rnd(E abs(a)c, 17))               s = 17     s = 17
5     S       h x HC0            sat(HC1 + R + rnd(h HC0, SH))              s = 9      s = 9 
6     y2      y x y              sat(rnd(y y, SY2))                         s = 0      s = 2
7     d       Sn x y0            sat(2^17 - rnd(Sn y0, 17))                 s = 17     s = 17
8     u0      HC0 x y0           sat(rnd(HC0 y0, 17 - e))                   17 - e     17 - e
9     u1      HC1 x y0           sat(rnd(HC1 y0, 17 - e))                   17 - e     17 - e
10    w       y2 x y0            sat(rnd(y2 y0, 25 - e))                    25 - e     25 - e
11    K0      u0 x d             sat(rnd(u0 d, 16))                         s = 16     s = 16
12    K1      u1 x d             sat(rnd(u1 d, 16))                         s = 16     s = 16
13    a'      K0 x y             sat(a + rnd(K0 y, SA))                     s = 13     s = 15
14    b'      K1 x y             sat(b + rnd(K1 y, 16))                     s = 16     s = 16
15    c_aa'   K0 x HC0           sat(c_aa + q - rnd(K0 HC0, 16))            s = 16     s = 16
16    c_ab'   K0 x HC1           sat(c_ab - rnd(K0 HC1, 16))                s = 16     s = 16
17    c_bb'   K1 x HC1           sat(c_bb - rnd(K1 HC1, 16))                s = 16     s = 16
18    X       w x d              rnd(w d, 20), not limited                  s = 20     s = 20
====  ======  =================  =========================================  =========  =========

Operation 4 is the process noise of the next update and enters the
covariance in operation 15. The new chi-square is
``chi' = sat(chi + X_rphi + X_rz)``, one limit for the pair. The operand
ranges hold by construction: ``|h| <= 4095``, each operand is the output of
a ``sat`` or a code expansion, ``Sn <= 131071`` and ``y0 <= 130056``.

3.6 Reciprocal seed and Newton step
-----------------------------------

The gain divides by ``S`` through a normalized reciprocal. If ``S <= 0``
then ``S' = 1`` and the clamp flag is set, else ``S' = S``. With
``msb = floor(log2 S')`` (0 to 16) and ``e = 16 - msb``, the normalized value
is ``Sn = S' << e``, so ``2^16 <= Sn < 2^17``. Its bits 15 to 10 select the
seed ``y0 = TABLE[(Sn >> 10) & 63]``, where

``TABLE[i] = floor((2^34 + D) / (2 D))``, ``D = 2^16 + 1024 i + 512``.

This is 2^33 / D rounded half up, the reciprocal at the centre of each of the
64 intervals of ``Sn``. The first and last entries are 130,056 and 65,793.
The table is generated into ``tests/cases/recip_table.hex``, against which
the RTL table is checked.

The seed is within 1/128 of ``2^33 / Sn``, because the interval half-width
512 is at most 1/128 of ``Sn``. Operation 7 forms the Newton factor
``d = 2^16 (2 - Sn y0 / 2^33)``, which lies between 65,029 and 66,044 for
all values of ``Sn``. The gain products 8, 9, 11 and 12 apply ``y0 d / 2^16``, the
Newton-corrected reciprocal, whose relative error is at most 6.6 x 10^-5
over all ``Sn``. The shifts ``17 - e`` and ``25 - e`` undo the normalization,
so ``K0 = 2^16 HC0 / S`` and ``K1 = 2^16 HC1 / S`` to that accuracy, and
``w = 2^8 y2 / S``.

3.7 Chi-square
--------------

Each plane adds ``X = rnd(w d, 20)``, which is ``16 y2 / S`` in units of
1/16. In the r-z plane ``y2`` carries the factor 2^-2 that matches the LSB
of ``c_zz``, so both terms are squared residuals over their variance. The
chi-square is never negative, because ``y2``, ``y0`` and ``d`` are positive
and ``rnd`` of a non-negative product is non-negative.

A term is at most ``rnd(131071 x 66044, 20) = 8,255``, so 14 terms reach at
most 115,570, below 131,071. The limit on ``chi'`` is kept in the
arithmetic but cannot clip. A track with all 14 terms near one degree of
freedom ends near chi = 224 (14.0).

3.8 Status and result word
--------------------------

Three status bits are accumulated over the seven steps of a track, listed
below.

=====  ===============================  =================================================
Bit    Name                             Set when
=====  ===============================  =================================================
98     stub overwritten                 the overwrite check (section 5.4) flags any of the
                                        track's six stub reads
99     innovation variance clamped      ``S <= 0`` in any step of either plane
100    arithmetic saturation            any ``sat`` or the ``|a|c`` limit clipped in any
                                        step, including ``chi'``
=====  ===============================  =================================================

The result word is sent after step 7 with the fields below. The reference
model predicts bits 99 and 100 but not bit 98, which depends on timing.

==========  ==============  ==============================================
Bits        Field           Contents
==========  ==============  ==============================================
7:0         tag             tag of the candidate
25:8        k               final curvature
43:26       phi0            final phi0
61:44       t               final tan lambda
79:62       z0              final z0
97:80       chi             chi-square, LSB 1/16, never negative
98          overwritten     status bit 98
99          clamp           status bit 99
100         saturation      status bit 100
127:101     zero
==========  ==============  ==============================================


4 Rate and Latency
==================

4.1 Rate
--------

A step has 36 products on ``MULTIPLIERS`` units, so the step engine starts a
step every ``II = ceil(36 / MULTIPLIERS)`` cycles when it is full. A
candidate takes seven steps, so a tile takes a candidate every 7 x II
cycles and the block takes 16 candidates per 7 x II cycles. The values for
the allowed multiplier counts are given below.

===========  ====  ===============  ==================  ========================
MULTIPLIERS  II    Cycles per       Block rate          Products used per slot
                   candidate        (candidates/cycle)
===========  ====  ===============  ==================  ========================
6            6     42               0.381               36 of 36
7            6     42               0.381               36 of 42
8            5     not promised     not promised        36 of 40
===========  ====  ===============  ==================  ========================

At the chosen six multipliers the sustained workload of the block testbench
(``kf_refit_tb +test=workload``) runs at 42.02 cycles per 16 candidates.

The rate holds only if the grid of issue slots stays full. A track can
issue again at the first grid slot at least L + 1 = 16 cycles after its
last issue. At II = 6 that is the third slot (18 cycles), so three busy
tracks fill the grid and the fourth context may be idle. A context is busy
for at least 7 x 18 = 126 cycles per candidate and then idle while its
result leaves and the next candidate is loaded. The grid stays full while
at most one context is idle on average, which holds for an idle time of up
to 126 / 3 = 42 cycles per candidate.

At II = 5 a track issues every third slot (15 cycles) only if L <= 14.
The schedule generator finds no schedule shorter than L = 16 at 8
multipliers, so a track issues every fourth slot (20 cycles) and all four
contexts must be busy all the time. The rate is then (140 + idle time) / 4
cycles per candidate, which exceeds 7 x II = 35. The results are the same at
every multiplier count.

4.2 Issue grid and slot reservation
-----------------------------------

Issue cycle 0 of a step reads the context and the stub in the tile's port
register, and the step writes back in cycle L. The issue rules are:

- A dependent step of the same track issues at L + 1 cycles after the
  previous one at the earliest. The first step of a track issues at least
  L + 1 cycles after its header beat is registered in the tile.
- Two steps in flight at the same time have issue cycles that differ by a
  multiple of II (the grid). When no step is in flight and none is
  reserved, the grid restarts on the next ready track, so a lone track is
  never delayed by the grid.
- Slots are decided five cycles ahead (RELEASE_TO_RESPONSE + 2). In each
  cycle the tile reserves the slot five cycles ahead for one track, if that
  slot is legal under the two rules above, and releases that track's stub
  (steps 1 to 6) in the same cycle. The release reaches the tile pins
  RELEASE_TO_RESPONSE + 1 = 4 cycles before the slot, so a stub that the
  top already holds is in the port register in the issue cycle.
- Tracks compete in load order. The track loaded first goes first for
  issue slots, for sending waiting stub requests and for sending waiting
  results.
- A track whose stub is missing in its slot keeps its reservation, moved by
  exactly II to the next grid point. No other track can hold that slot yet,
  because slots are decided only five cycles ahead and II is at least 5.
  A stub that arrives late is held in the track's context until the moved
  slot. Reservations of other tracks are never taken.

4.3 Step latency
----------------

The step latency is counted from the cycle a stub is registered at the tile
port to the cycle its state and covariance are written back, and is capped
at 20 cycles. A stub that the top holds when its release is sent arrives in
the issue cycle and takes exactly L = 15 cycles. A late stub is held in the
context and issues in the moved slot, which comes at most II - 1 cycles
after the stub. Its step therefore takes at most L + II - 1 = 20 cycles, at
any load and however late the stub is (also 20 at 8 multipliers, with
L = 16 and II = 5). The tile testbench measures 15 cycles for stubs on time
and 20 at worst with late stubs.

When a request credit is free, the request for step k + 1 leaves the tile
one cycle after step k issues and at least 11 cycles before its release.
Without contention the top holds the stub 6 cycles after the request (7
when a beat is written to its bank pair), and a stub held by the cycle after
its release is on time. Bank arbitration can therefore delay a stub by up to
6 cycles before it is late.

4.4 Lone-candidate latency
--------------------------

A result must leave at most 160 cycles after its candidate enters when no
other candidate competes. The latency of a lone candidate is given below as
measured at six multipliers. It counts from the cycle the candidate is
accepted at the port to the cycle its result is accepted at the result
port, with ``result_ready`` high.

==================================================================  ========
Segment                                                             Cycles
==================================================================  ========
candidate port register, skid buffer, decode, coefficient read,     5
and load stage, to the header beat at the tile pins
header beat to the first issue (first stub requested 2 cycles       17
after the header and held 6 cycles later, first slot L + 1 cycles
after the header is registered)
six stub steps at 16 cycles and the cluster step at 15              111
step 7 write-back to ``refit_valid`` at the tile pins               2
merge chain and output register, tile column 7 to column 0          3 to 10
total                                                               138 to 145
==================================================================  ========

The lone track issues every L + 1 = 16 cycles because the grid restarts
for it, so the latency is the same at 6 and 7 multipliers and leaves 15
cycles of margin against 160. At 8 multipliers L is 16, and the lone
latency is 146 to 153 cycles.

4.5 Bank traffic
----------------

The stub banks see 2 writes per cycle (one beat) and, at 42 cycles per 16
candidates, 16 x 6 / 42 = 2.3 reads per cycle. Of the 8 bank slots per
cycle this uses 54%. Consecutive beats write bank pairs 0-1, 2-3, 4-5 and
6-7 in turn, so each bank is written every fourth cycle. The load bus
carries one candidate per two cycles against 0.38 per cycle needed.


5 Stub Ring, Start Flag and Overwrite Check
===========================================

5.1 Start flag
--------------

Bit 63 of the even-lane stub of a beat is the start flag. The bit is
stored with the stub, and bit 63 of the odd lane has no meaning. The rules
for the stub router are:

- The router sets the flag on every beat that its own count places at
  address 0, which is every 1,024 beats, and on the first beat after the
  sector's reset.
- In normal operation the flag is set only on a beat that is written at
  address 0.

After a reset the block drops all beats until the first flagged beat. A
flagged beat is always written at addresses 0 and 1 and leaves the pointer
at 2. Because the router flags every beat at address 0, a reset of the block
alone costs at most the 1,024 beats up to the next flag, and the ring and
the matcher's count never drift apart. The matcher restarts its own count
at the same flagged beat.

The first stub beat that the block can accept after ``rst_n`` rises is the
one at the stub pins in cycle N_ACCEPT = 5. Cycle 0 begins at the first
rising edge of ``clk`` at which the synchronizer samples ``rst_n`` high, and
a beat is in cycle n when it is sampled at the edge that ends cycle n. Beats
in cycles 0 to 4 are dropped, flagged or not. From cycle 5 on a beat is
accepted only if it is flagged, until the first flagged beat.

Because ``rst_n`` is asynchronous at the pin, the synchronizer can sample
the rise one edge late, so the count is uncertain by one cycle. A router
that leaves reset with the block must therefore send its first flagged beat
no earlier than N_ACCEPT + 1 = 6 cycles after it releases its own reset,
counted from the edge at which it does so. If the flag comes earlier, it can
be dropped, and the block then recovers at the next flag, at most 1,024
beats later.

5.2 Realignment
---------------

A flagged beat that arrives while the pointer is not 0 is a realignment.
It happens when the router restarts its count while the block's pointer
is elsewhere, for example after a reset of the router alone. The beat is
written at addresses 0 and 1 like any flagged beat, and all candidate
references held in the block are marked stale (section 5.3).

5.3 References
--------------

References and counts are kept in beats. The top keeps an 11-bit write
count ``WC``, which advances by 1 for each written beat. Its bits 9 to 0
are the beat pointer, which equals bits 10 to 1 of the write address, and
bit 10 counts laps. A flagged beat sets bits 9 to 0 to 0 before it is
counted, so a flag at address 0 leaves the count unchanged.

A candidate records ``ref = WC`` in the cycle it first appears at the port,
which is when ``candidate_valid`` rises or stays high with a new packet
after a transfer. The recorded count includes the beat in the stub port
register, which is the beat that was at the stub pins in the cycle before,
so a candidate presented in the cycle after its last stub's beat counts
that beat. The reference and a sticky stale bit travel with the candidate
through the skid buffer, the decode pipeline and the per (tile, context)
table used by the crossbar. Every held reference is checked in each cycle,
and its stale bit is set on any of the events below. The candidate port
decides the transfer and the first presentation at the pins and registers
the word there; the reference and the checks of that cycle are formed one
cycle later from the registered count, so that the pins reach only the
port register (section 8.8).

- A full lap has passed, ``WC = ref + 1024`` modulo 2,048. The count
  advances by at most one beat per cycle, so the equality is never
  skipped.
- A realignment is written.
- The candidate was already valid at the port in or before the cycle in
  which the first flagged beat after reset was at the stub pins, so its
  addresses refer to the ring before the flag.

5.4 Overwrite test
------------------

At each stub read of address ``A``, with beat ``b = A[10:1]``, the crossbar
computes

``overwritten = stale | realigned | unwritten | written``, with
``written = (ref[9:0] <= b < WC[9:0])`` when ``WC[10] = ref[10]`` and
``written = (b >= ref[9:0]) | (b < WC[9:0])`` otherwise,

where ``WC`` is the count in the cycle in which the read wins its bank.
While fewer than 1,024 beats have been written since ``ref``, ``written``
equals ``(b - ref[9:0]) mod 1024 < (WC - ref) mod 2048``. A realignment
restarts ``WC[9:0]`` at 0 and breaks that relation; the stale bit that it
sets on every held reference then decides. That
count holds every beat that reaches a bank before the read. A beat that is
written in the cycle of the read's bank access is not counted, and it always
uses another bank pair, because the write takes its pair first. The beats
written since the candidate appeared occupy beat pointers ``ref[9:0]``
onward, so the last term is true exactly when ``A`` has been written again.
``realigned`` is set in the cycle after a realignment, in which the count
has restarted but the stale bits are not yet set. ``unwritten`` is the fill
rule of section 5.5. The result of the read goes to the tile as
``response_overwritten`` and sets status bit 98 of the track.

A candidate must be presented no earlier than the cycle after the beat that
carries its last stub. A candidate presented earlier reads its last stub as
overwritten, because that stub is written after ``ref`` was recorded.

5.5 Fill level
--------------

After a reset of the block the banks still hold stubs from before it, and
the matcher, which keeps running, can name them. The top therefore keeps a
fill level ``F``, one more than the highest beat pointer written since the
first flagged beat after reset. A realignment leaves ``F`` in place, and
``F`` stops once the ring is full (1,024 beats). Until then a read of beat
``b >= F`` is flagged as overwritten (``unwritten`` in section 5.4).


6 Reset
=======

6.1 Reset path
--------------

``rst_n`` is asynchronous at the pin and active low. A two-flop
synchronizer (``kf_reset_sync``, plain flip-flops outside the scan chains)
samples it for both assertion and release, so the handshake outputs
change only on ``clk``. In test mode (``test_mode = 1``) the pin drives the
reset directly instead of the synchronizer output, so the scan test
controls it. The synchronized reset starts a register pipeline with one
branch per tile column, and each tile receives a synchronous ``rst_n``
that it registers at its edge. Only control state (valid bits, counters,
pointers and state machines) is reset.

6.2 Effect at each port
-----------------------

A reset of the block alone has the effects below. The router and the matcher
keep running through it. The cycle in which each port closes and opens is
given in *Rockport-KF Interface*, section 7.1.

================  ==================================================================
Port              Behaviour in and after reset
================  ==================================================================
candidate         ``candidate_ready`` falls in the cycle after the first clocked
                  reset cycle. Candidate packets accepted before it falls, and
                  every candidate held in the skid buffer, the decode pipeline and
                  the tiles, are lost and produce no result.
                  ``candidate_ready`` stays low until all tiles have left reset
                  and the first flagged beat after reset has been written.
stub              Beats are dropped from the first clocked reset cycle. After
                  release, beats are dropped until the first flagged beat (section
                  5.1).
result            ``result_valid`` falls a few cycles into the reset, also while a
                  result is offered and not yet taken. That result and the results
                  held in the merge and output buffer are lost.
================  ==================================================================

The ports are gated from registered reset state that closes them no later
than the first internal register enters reset. Every track context is
cleared, because its valid bit and step count sit on ungated flip-flops with
synchronous reset and each context clock gate is enabled while reset is
asserted. The coefficient memory and the stub banks keep their contents,
but the ring's contents are unusable until the next flag. A candidate that
was waiting at the port across the first flag is accepted with its stale
bit set, so its result reports status bit 98.

6.3 Minimum length
------------------

The minimum reset length is 32 cycles of ``clk`` at the pin. The reset must
reach each control flip-flop while all partitions are in reset at the same
time, and each transfer that started before the reset must end inside it.
The components of the length are given below.

==============================================================  ======
Component                                                       Cycles
==============================================================  ======
synchronizer, including one cycle of sampling uncertainty       3
reset pipeline to the farthest tile column and the tile edge    5
longest transfer between partitions (result pack, merge chain   12
and result port register)
one clock edge with all partitions in reset                      1
total                                                           21
==============================================================  ======

The 32 cycles leave 11 cycles of margin. The reset pipeline and the tile
edge register must together stay within 5 cycles for this margin to hold.
Step engine pipelines need no extra time, because their valid bits are
cleared on the first edge in reset.


7 Clocking
==========

The block has one clock, ``clk``. Two timing modes are defined below.

=======  ===========  =========  =============  ==========================
Mode     Period       scan_en    test_mode      Use
=======  ===========  =========  =============  ==========================
func     1.0 ns       0          0              normal operation
shift    10 ns        1          1              scan shift at 100 MHz
=======  ===========  =========  =============  ==========================

Each mode has one exception inside the clock, and each is proved by an own
check (*Project Checks*, section 1). In shift mode the reset synchronizer's
flip-flops are not timed, because with ``test_mode`` at 1 its output equals
``rst_n`` whatever they hold. In func mode the paths from ``scan_in`` are
cut, because each bit reaches only the SI pin of one tile's first scan
flip-flop, whose SE comes from ``scan_en`` at 0.

The clock enters at the southwest corner, where the correlator's clock spine
ends. The top's registers and SRAM clock pins are balanced to the arrival at
the tiles' registers, not at the tile pin, and the insertion delay over all
registers is limited to 595 ps at the slow corner.

7.1 Structure
-------------

A buffer beside the port drives the climb along the west edge to the band.
The trunk then runs east along the strip between the bank row and the south
tile row to the root at the band's middle, with a buffer about every 124 um.
From the root the H-tree runs along both strips (north and south of the bank
row), splits per half and per pair of columns, and each pair buffer drives
the clock pins of its two tiles. Every trunk and H-tree buffer is a
BUFx16f in SLVT.

The top's own registers are grouped by column and by side of the bank row
into 32 regions. Each region has two roots (BUFx12f SLVT) on its pair net,
beside the tile pin: one drives the region's clock gates, the other its
ungated registers. The tree builder builds the trees below these roots and
below each clock gate. Each SRAM clock pin is fed from the nearest pair net
through two buffers of its own, one at the pair buffer and one at the pin.

The trunk's nets, from the port to the root, are routed at three times the
default width on M4 to M7 (``top_trunk_rule.tcl``). The deck forbids a width
that is an even multiple of the minimum on these layers (rules M4.W.3 to
M7.W.3): twice the width gave 12 markers on M4 and M5 in run 21 and, after
M4 and M5 went to three times, 4 markers on M6 in run 22. A block routed
with the older rule gets the new widths in its repair on the route (7.4),
where the router repairs the spacing around them. The H-tree lines keep the default rule, because
the strips beside the tile pins are the block's most crowded routing and the
global router gave up a wider rule there (run 18).

7.2 Balance
-----------

The regions and the tiles share the H-tree down to the pair nets, so the
balance only has to match what lies below a pair net. The target is the
tiles' register arrival, the tile pin plus the tile view's insertion delay
(150.3 ps at SS for the tile of run 17). A branch is a region's ungated
registers or the registers of one clock gate. Each branch gets delay
buffers at its root until the mean arrival of its registers is within 8 ps
of the target: a gates root first up to its latest gate, then each gate
alone. A gate whose tree stays more than 20 ps late after that (the load
stages' gates, whose 224 data registers lie along half the band) takes its clock
from an earlier net of the H-tree through two buffers of its own. The SRAM
clock pins arrive 30 ps ahead of the registers that drive their inputs,
since the macros need 50 ps of hold at every corner.

The balance above rests on placement estimates, with every clock wire
estimated as M4. On the first global route the H-tree's lines and pair nets
come out differently: in runs 19 and 21 the south line ran partly on M2 and
M4 below the bank row, where M6 is full, and the tile pins spread over 58 to
81 ps. So the clock is balanced a second time on the global route, before
repair (``top_grt_balance.tcl``, switched on by ``GRT_CLOCK_BALANCE``). Each
tile's clock pin gets delay buffers beside the pin until it is within 5 ps
of the latest pin; each branch of the top's registers is brought to the
latest pin plus the tile view's insertion delay; each SRAM feed is brought to
30 ps ahead of its input registers. Only delay is added, so the latest tile
pin and any branch later than the tiles' registers stay as they are, and the
step does not shorten the insertion delay. The step runs in one window of the
router's incremental mode, so the rest of the clock keeps its route.

The tree is built before the chains' order is final. After the tree, the
top's segment of each scan chain is ordered by clock leaf, so that
neighbours in a chain share their leaf buffer and a direct QN-to-SI path
sees no skew beyond the leaf wire. In run 18's trials this took the hold
endpoints after the tree from 10,592 to 2,442 and the hold buffers from
12,752 to 6,561.

7.3 Insertion budget
--------------------

A trunk stage is a BUFx16f SLVT (about 20 ps at SS) and the wire to the
next one. On M4 (20.3 ohm/um and 0.189 fF/um in the platform's estimate) the
wire of a 124 um stage has an Elmore delay of 0.5 r c L^2 = 29.5 ps, and the
placement estimate of run 19 gives 61 to 67 ps a stage with the slew. At
twice the width the resistance halves, and the same stage's wire falls to
about 16 ps. The table gives the placement estimate of run 19, with every
clock wire estimated as M4 at the default width.

===============================================  ==========  ==========
Segment                                          Distance    ps (SS)
===============================================  ==========  ==========
port to the entry buffer's output                4 um        35
climb to the band                                133 um      67
trunk, two stages                                248 um      127
root buffer                                      124 um      60
root to line buffer                              0 to 63 um  34 to 52
line to half buffer                              185 um      105 to 109
half to pair buffer                              93 um       53 to 67
pair buffer to tile pin                          60 um       15 to 38
tile pin to the latest register (tile view)      -           150
total at the latest tile register (u_tile_04)                705
===============================================  ==========  ==========

The estimate overstates the routed delay: run 11's routed clock reached its
registers 60 to 85 ps earlier than the same tree's estimate. The budget has
no margin left at this estimate, and the routed figures of section 8.8 and
the run records decide the limit. The 16 tile pins see the clock within
48 ps of each other in this estimate (506 to 554 ps), because the pair nets
carry different loads (the SRAM feeds hang on two of them).

The routed block r22iw, timed flat, reaches its latest register (in tile
11) 734.8 ps after the pin at SS. The skew over all registers, from the
earliest to the latest register clock pin, is 102.3 ps at SS and 108.9 ps at
FF (``make check-clock-insertion``, runs/excerpts/22iw_own_checks.txt).
Both miss their limits. Earlier routed blocks gave 706.8 ps and 110.0 ps at
SS (run 21, runs/21_top_route.rst) and 738.9 ps and 102.7 ps (run 11). The
trunk reaches the root at 223.0 ps on run 21's global route, so 223 ps of
the 595 ps go to the 530 um from the southwest corner to the band's middle
before the H-tree starts. With the tile's 150.3 ps below its pin, the
H-tree would have to reach every tile pin within about 220 ps of the root
for the limit to hold, against 262 to 301 ps on run 21's global route.

The skew limit of 100 ps over all registers covers the spread between tile
pins, the skew among the registers of one tile and the balance tolerance of
the top's branches. The skew inside a tile is 37.0 ps at SS in the tile's
own sign-off (run 17), and 37.0 to 37.2 ps at SS in each tile of r22iw timed
flat. The latency from the tile's clock pin to its registers, 98.5 to
157.9 ps at SS in run 17, is a different measure (``report_clock_latency``
on the routed tile) and spans 59.4 ps. The estimate above took that span as
the spread inside a tile and asked for the tile pins within about 30 ps of
each other. With 37 ps inside a tile, the tile pins and the top's branches
have about 63 ps between them. In r22iw the earliest register of each tile
arrives 632.5 to 697.7 ps after the pin at SS, so the tiles alone spread
over 102.3 ps, and the top's own registers over 96.4 ps.

7.4 Repair on the route
-----------------------

The route moves the clock of branches whose feed is a long wire from an
earlier H-tree tap, so that hold passes at the global-route estimate and
misses on the extracted route (run 21: +3.4 ps estimated, -41.6 ps at FF
routed). The routed block is therefore repaired once more on its own
extraction (``make top-eco``, ``eco.tcl``), in the steps of the table below,
in this order.

=========  ===============================================================
Step       Action
=========  ===============================================================
clockfix   buffers without loads removed, a buffer beside any register
           whose clock pin exceeds 60 ps, and a buffer at the middle of any
           two-pin clock net over 300 ps; then delay buffers in front of
           every branch that a removal made more than 9 ps earlier
design     slew and capacitance repair with 10% margin, then every buffer
           whose net is still over 300 ps sized up at its threshold voltage
clock      delay buffers of the global-route balance taken out of late
           branches, one at a time, while the branch's worst hold slack
           improves and setup into it keeps 5 ps; branches above port
           registers keep theirs
setup      setup repair to 5 ps, without gate cloning
hold       hold repair to 4 ps
ports      a buffer for every output port driven straight from logic
=========  ===============================================================

A net that an edit changes loses its extracted parasitics, so placement
estimates are loaded first and the extraction is read over them. Each
changed net then reads as its placement estimate and every other net keeps
its extraction. A chain of delay buffers always keeps its first buffer, so
that only the short nets between them change. Only new and resized cells
are legalised, and only the nets at their pins are routed again.

The clock edits come first, in a router window of their own, so that the
repair sees the clock as it will be routed. In run 22's first repair
(r22e) they came after it. Taking out the unloaded clone on
``clock_north_1_2_net`` then made region north 4 46 ps earlier at SS, and
the routed block read setup -67.1 ps and hold -33.1 ps at FF against
+4.5 ps and +4.0 ps in the repair's view. The clone's 230 um stub had slowed
the net's other branches (``clock_grt_delay_45`` by 57 ps), and the balance
counted on it, so the branches are compared before and after the removal
and get delay buffers back (35 in r22i).

A new router window, and cells made by hand inside the repair's window,
leave the parasitic estimates in a state that the repair refuses (EST-0104).
After each group of hand edits the window is therefore closed and opened
again, the estimates are made again, the extraction is read over them, and
the changed nets are estimated once more, because the extraction still
holds their old wires. The slew repair leaves buffers of two or three drives
on long band nets over the limit (24 pins of 320 to 333 ps at SS on r22e's
extraction), and it leaves clock nets alone (``clock_gate_feed_22/A``,
352.8 ps at the end of a 219 um wire), which the added actions of the
design and clockfix steps cover. The port registers, the registers that
the interface ports reach without another register between, must stay
within 50 ps of their mean arrival. Sign-off counts 442 of them
(runs/excerpts/22e_signoff_top.txt). r22e's clock step took delay out above
some of them and left one 59.9 ps early, so their branches keep their delay
(452 registers in the clock step's own selection by port name, run 22e).

Before the route, the trunk's rule takes the widths of 7.1 and the trunk's
nets lose their wires, to be routed again in the same run. r22e's route,
which kept the trunk's wires, put band nets into the trunk's width. Its
sign-off found three shorts of the trunk's nets, M4 spacing markers beside
them, and M6 spacing markers to VSS where the trunk had been widened in
place, and run 22's full route, which drew the trunk itself, had none. Why
the router did so was not traced. With the trunk routed again, r22i passes
LVS and the routing check.

The wires of nets that could stop the detailed router are removed as well.
The router's search-and-repair takes a net's pins from the points where its
wires meet them inside a window, and stops with DRT-1231 if none of such a
pin's access points lies in that window. The first route splits wires at
window edges, which lie on gcell edges, so a wire can meet its pin in a
split point on a gcell edge while the pin's access point lies across that
edge. Run 22's repair (r22e) stopped so three times, each at such a pin of a
net that the repair had not changed. Every net whose wire meets one of its
pins on M1 or M2 at a point on a gcell edge, with the pin's preferred access
point off that point across the edge, loses its wire (40 nets in r22e) and
is routed again along its global route, which stays. ``make top-eco-route``
routes a repair again from the database that the repair saved before its
route.

A routed block that an ECO made can be repaired again from its own
extraction, with the clock left alone (``ECO_STEPS="design setup hold
ports"``); its view before the repair then matches its final report. A
resized cell has its nets estimated again from placement, and the long band
nets carry 1.3 to 1.7 times the estimated capacitance once routed, so a
sizing move reads better than it is (r22ie: +15.3 ps in the view, -30.5 ps
routed, on a path where only two cells were resized). With
``ECO_SETUP_ROUNDS`` above 1 the extraction is read again after
``repair_design``, after the slew sizing and after each setup repair, for
every net whose pins are as before the ECO, and the setup repair runs again
while setup in that view is under its margin. Only nets whose pins changed
(new buffers) then read as estimates; on r22if one such buffer still left
-25.8 ps against +1.1 ps in the view (runs/22ie_top_eco_passes.rst).

The last setup repair changes no net at all. ``make top-eco-vt``
(``eco_vt.tcl``) takes a routed block with its extraction, follows the
paths under ``ECO_VT_MARGIN`` (10 ps) at SS, worst first, and swaps each
LVT or RVT logic cell on them that is still under the margin to its SLVT
twin, which has the same outline and pins. No cell moves and no wire is
routed again, so the repair's view is the routed block's; a swap is undone
where the hold slack at any of its cell's pins falls under
``ECO_HOLD_MARGIN``. On r22if four swaps took setup from -25.8 to +11.3 ps
(r22iv), and the final report's extraction equalled r22if's but for the
four cells' names. The SLVT share rises by four cells, far under its 35%
cap.

``ECO_VT_ENDPOINTS`` gives chosen endpoints a margin of their own, for paths
that flat timing finds later than the block's timing with the tile's
Liberty. The tile's view reads an input that arrives with a slow transition
and runs through the tile's hold buffers 66 to 76 ps early (r22if: the load
bus into tile 15 at +64.1 ps in the view and -8.7 ps flat). The block
that passes sign-off, r22iw, is r22if with ``ECO_VT_MARGIN=10``, ``ECO_HOLD_MARGIN=20`` and
90 ps on the tiles' ``load_data`` pins: six swaps, setup +11.3 ps in the
sign-off and the load bus +18.9 ps flat (``runs/23_release_build.rst``).

The same stage then repairs hold the other way round. Every hold path
under ``ECO_VT_HOLD_TARGET`` (4 ps) at any corner has the logic cells of
its data part swapped to their next slower twin (SLVT to LVT, LVT to RVT),
one step a round, and a swap is undone where the setup slack at the cell
falls under the largest setup margin of the stage. Both steps take only
a path's data part, from its startpoint to its endpoint, and leave the
launch clock's buffers alone. The step was added when make signoff's
third ECO pass left ``scan_in[9]`` into tile 9 at -5.6 ps at FF, a path
whose only cell is an input buffer, while the pass's own hold repair read
it as met (``runs/25_make_signoff.rst``).

8 Floorplan
===========

8.1 Arrangement
---------------

The outline is a rectangle about twice as wide as tall. Two rows of eight
tiles flank a central band that runs from west to east. Each tile faces the
band with the edge that holds all its pins, so the south row is mirrored
(MX). The band is arranged by the data flow. Candidate and stub inputs sit
on the west edge with their port registers beside them, the coefficient
memory and the dispatcher sit just west of the centre, and the eight stub
banks sit at the centre in one row. The banks are placed in mirrored pairs
so that their pin edges (M4, on the west side in R0) face a shared channel
that holds the arbiters and read multiplexers. The result merge runs along
the band from west to east, one stage per tile column, and results leave
from the east edge.

8.2 Tile size
-------------

The tile size is derived from its planned cell count. The first estimate
is given below and is replaced at RTL freeze by the measured area.

========================================================  ===========
Item                                                      Area (um2)
========================================================  ===========
5,500 scan flip-flops at 0.3645 um2 (SDFHx1)              2,005
19,500 other cells at 0.089 um2 (about a two-input gate)  1,736
clock tree and repair, 15%                                561
tile cell area                                            4,302
outline at 58% utilization                                7,417
========================================================  ===========

The outline is 68 um wide along the band and 110 um deep (7,480 um2,
57.5%). The band-facing edge carries 454 signal and clock pins on M5. The
edge has 1,416 M5 tracks at 48 nm, so a pin on every second track uses 64%
of it. The clock pin sits at the middle of that edge.

The estimate is now too small. The tile synthesized at 42,738 cells
(section 10), and its first placement used a die of 83.8 x 136.6 um at 51%
utilization. The tile size above, and the band, outline and clock distances
derived from it in sections 7 and 8, are set again from the measured area at
RTL freeze.

8.3 Band height
---------------

The band height is set by routing, not by the macros. A vertical cut
through the bank row must pass the wires listed below.

==========================  =====
Wires across the cut        Count
==========================  =====
bank read data              512
stub requests               240
load bus                    233
stub writes                 138
result merge                130
total                       1,253
==========================  =====

The horizontal layers are M2 (36 nm pitch), M4 (48 nm) and M6 (64 nm).
Where a bank blocks M1 to M4 over its 42 um height, only M6 crosses the
cut. With 72% of the tracks usable after power and vias, the cut holds the
tracks below.

=========  =================  ===================  ===========  =========
Band       Over the bank      Beside the bank      Usable       Load
height     (M6, 42 um)        (M2, M4, M6)         tracks
=========  =================  ===================  ===========  =========
60 um      656                1,156 (18 um)        1,305        96%
85 um      656                2,762 (43 um)        2,461        51%
=========  =================  ===================  ===========  =========

At 60 um the cut would be full before clock and repair, so the band is
85 um high and the cut is at about half of its tracks.

8.4 Outline and channels
------------------------

Channels between neighbouring tiles are 10 um wide, under the limit of
12 um, and hold no cells. The outline follows from the tile, band and
channel sizes.

==========  ====================================================  =====
Dimension   Sum                                                   um
==========  ====================================================  =====
width       8 tiles x 68 + 7 channels x 10 + 2 edges x 10         634
height      2 tiles x 110 + band 85 + 2 edges x 4                 313
==========  ====================================================  =====

The ratio of 634 to 313 is 2.03. The farthest tile is 317 um from the band
centre along the band, so the crossbar and merge wires reach at most half
the block width.

8.5 Pins
--------

The block pins are placed by interface. Candidate pins (194) and stub pins
(129) sit on the west edge with ``rst_n``, ``scan_en`` and ``test_mode``.
The result pins (130) sit on the east edge, and ``clk`` sits at the
southwest corner. Both scan pins of chain i sit on the outer edge of tile
i's row, in the channel west of tile i, so that their wires reach the band
down the channel and not across the tile (run 06).

8.6 Routing layers and power
----------------------------

Tiles route signals on M1 to M6, and the top routes on M1 to M7. M8 and M9
carry power. In the tile, power uses M1 and M2 rails with M5 and M6 straps,
and the tile's supply pins are its M6 straps. The top adds M7 straps over
tiles and band and a mesh on M8 and M9.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. The tile takes 1.5% and the top 1.5%, which is
10.5 mV each at 0.7 V. The top's analysis counts 3 mW for each of the eight
stub banks and 5 mW for the coefficient memory, 29 mW in all.

8.7 Outline at RTL freeze
-------------------------

The RTL was frozen at commit 8f6a435. The routed tile of run 07, whose
netlist that commit leaves unchanged, measured the cell area below. The outline at 58% follows from it,
with the core width kept at 81.648 um, which the 454 pins on the
band-facing edge need, and the core margins of run 07 (0.432 um at the
sides, 1.350 um at the ends).

=====================================================  ==================
Item                                                   Value
=====================================================  ==================
tile cell area, routed (run 07)                        5,955.4 um2
tile core at 58%                                       10,268 um2
tile core, 466 rows of 0.27 um                         81.648 x 125.820 um
tile outline                                           82.512 x 128.520 um
tile utilization in that core                          58.0%
block height, 4.05 + 128.52 + 83.97 + 128.52 + 4.05    349.110 um
block outline                                          750.114 x 349.110 um
block area                                             261,872 um2
=====================================================  ==================

The block keeps its width, channels and band. Its ratio of width to height
is 2.15. The routed block of run 11 still uses run 07's tile outline of
82.512 x 135.000 um (55.6%) and a block outline of 750.114 x 362.070 um.
From run 12 on, the tile flow takes the core above (``TILE_CORE`` in the
tile's flow settings) instead of its estimate from the synthesized area.

8.8 Changes after the freeze
----------------------------

Each change below has its reason from a run's report.

* **Candidate port register** (run 11: the input paths from
  ``candidate_valid`` missed setup by 188 ps at placement, -41.7 ns in
  all, on 448 endpoints; the pin fanned out through the transfer logic to
  the select of the 190-bit skid buffer about 200 um from the pins). The
  candidate port now registers the word and the transfer at the pins. The
  pins reach only that register, ``ready_q`` and the first-presentation
  bit; the reference, its checks and the skid buffer work one cycle later
  on registered values, with the equations of the pin cycle (``count`` of
  that cycle is the ``count_next`` of the one before, and so on). A word
  enters the skid buffer one cycle after its transfer and takes that
  cycle's checks on entry. ``candidate_ready`` now promises room two
  cycles ahead, counting the word in the port register. The lone latency
  grows by one cycle (section 4.4); the interval of the sustained
  workload went from 42.03 to 42.05 cycles.

* **Overwrite check one stage later** (run 11: the worst setup path at
  sign-off, -130.5 ps, ran from a stub buffer's read pointer by its tile
  through the column select and the comparison to
  ``read1_overwritten_q`` in the crossbar). The column's reference, stale
  bit and beat, and the write count, realignment and fill level of the
  grant cycle are registered in read stage 1, and the comparison runs in
  stage 2, whose result rides to the fill bus as before. The result is
  the same bit in the same cycle.

* **Registered stub grant** (run 13 placement: with the two changes above,
  the worst setup path, -231.0 ps and 177 of 181 failing endpoints, ran
  from a stub buffer's read pointer by its tile through the bank arbiter
  and back to the stub buffer's entry flags, a loop across the die in one
  cycle). The grant now reaches the buffer from read stage 1, whose bank
  flags are registered at each bank's arbiter, and the buffer frees the
  entry one cycle later than before; the credit pulse keeps its cycle,
  since that register was already the first of its two stages. The valid
  of the read pipeline and the north/south turn of a column come from the
  same flags, so no gate joins the eight banks ahead of a register (run 14
  had one grant register per buffer, which the placer put by the buffer:
  -302.7 ps from the read pointer to the far bank and back). In the cycle
  after a grant the buffer still shows the granted head, which asks for
  the same bank again, so that bank takes no request from the column in
  that cycle, from its own stage-1 flag (run 15 masked the head with the OR
  of the column's eight flags instead, which ran back out to every bank:
  -83.7 ps). A buffer wins at most every other cycle, and a column loses a
  cycle when its other tile waits behind the masked one; the rate (0.14
  stub reads per tile per cycle) leaves both unused. With that mask removed
  the block bench fails in every run, which shows the double grant that it
  prevents.

* **Top scan segment after the tile** (run 11: the sign-off checks equiv
  and rtl fail on the tiles' scan inputs, because the flow cut
  ``scan_in[i]`` from tile i and drove the tile's ``scan_in[0]`` from the
  end of the top's own segment, which the RTL does not have). The flow now
  stitches segment i between tile i's ``scan_out[3]`` and the port
  ``scan_out[i]``, so every scan pin of a tile is driven in the RTL exactly
  as in the netlist. Only the ``scan_out`` ports are rewired, and the
  sign-off configuration names only those as inserted. The chains keep their
  lengths (section 9). A trial of the new stitch on run 16's floorplan,
  placed outside the flow, passed the scan shift simulation with the tile
  of run 12: 16 chains of 5,852 or 5,853 flip-flops, 93,646 in all.

* **Registered stub request** (run 11, timed flat: -73.7 ps of setup from
  ``u_tile_08/request_valid`` to the enable pin of an entry clock gate in
  ``g_stub_buffer[8]``; the gate's clock leads its registers' clock, and
  the enable came across the channel from the tile pin in the same cycle).
  Each stub buffer now registers the tile's request (valid, address and
  track) and takes the enables of its two entry gates from that register.
  The four stub gates keep their enables from the crossbar's read stage,
  whose registers sit by the banks. The entry is
  written one cycle later, and the request credit and the stub follow one
  cycle later: a stub is held 6 cycles after its request without contention
  (section 4.3). The register is no extra storage for the credits to cover,
  because a request in it enters its entry in the next cycle and an entry's
  credit returns only after its grant, so the register and the two entries
  never hold more than the tile's two credits. The lone latency stays at
  144 cycles and the sustained interval is 42.04 cycles.

* **Load bus in two stages** (run 11, timed flat: -65.9 ps of setup from
  ``u_dispatch.load_data[19]`` to ``u_tile_15/load_data_q[19]``, one cycle
  from the dispatcher to a tile about 700 um away). The dispatcher now names
  the tile of each beat one cycle ahead of the beat (``load_next``), and a
  register stage for each half of the band (``u_load_west`` for columns 0
  to 3, ``u_load_east`` for columns 4 to 7) registers those flags and then
  the beat, with its clock gate enabled from its own flag register. Every
  tile receives its load one cycle later, the same for all tiles. The
  dispatcher's bookkeeping is unchanged: contexts are taken and freed as
  before, and the reference table entry of a context is still written in
  the dispatcher's header cycle, now two cycles before the header reaches
  the tile and its first request. The lone latency grows by one cycle to
  145 (section 4.4), and the sustained interval is 42.02 cycles.


9 Test
======

Every flip-flop is a scan flip-flop except the two reset synchronizer
flops. The design uses synchronous resets, because the ASAP7 scan
flip-flops have no asynchronous reset. Clock gates are integrated gating
cells behind the ``kf_clock_gate`` wrapper, with their test enable on
``scan_en``.

The block has 16 scan chains. Chain i enters at ``scan_in[i]``, runs
through the four chains of tile i in order (0 to 3), then through the
top's own segment i, and leaves at ``scan_out[i]``. The RTL connects tile
i's scan inputs to ``{tile_i.scan_out[2:0], scan_in[i]}`` and drives
``scan_out[i]`` from ``tile_i.scan_out[3]``. The flow stitches segment i
between ``tile_i.scan_out[3]`` and the port ``scan_out[i]`` after a first
placement, so every scan pin of a tile is connected in the netlist as in
the RTL, and only ``scan_out`` is rewired. The top's scan flip-flops are
cut by location into 16 bands along the band, given to the chains in the
order of their tiles from west to east. A segment starts at its tile's
pins and ends on the side of its band that faces the ``scan_out[i]`` pin.
Inside a tile, chain j runs from ``scan_in[j]`` to ``scan_out[j]`` through
the j-th quarter of the tile's flip-flops from west to east.

The chain lengths below were measured on the routed netlists of r22iw with
the tile t17 by the scan shift simulation (``make check-scan-shift``,
runs/excerpts/22iw_own_checks.txt), which shifts 16 chains of 94,334
flip-flops and the tile's 4 chains of 5,039. The tile's split into chains
is taken from the flow log of tile run 12, whose synthesis and placement
t17 keeps, and the top's from the scan order log of runs 19 and 21.

=====================  ======  ================================  ==========
Level                  Chains  Flip-flops per chain              In all
=====================  ======  ================================  ==========
tile                   4       1,259 (chain 0), 1,260 (1 to 3)   5,039
top's own segments     16      856 or 857                        13,710
block                  16      5,895 or 5,896                    94,334
=====================  ======  ================================  ==========

A block chain takes about 59.0 us to load at 100 MHz. The top's count is
that of the stitch on the RTL of section 8.8, with the request and load
registers (13,710 flip-flops, chain 0 with 856). The routed netlists of
block run 21 (tile of run 17) gave the same 16 chains and 94,334
flip-flops. Run 11's routed netlist, on the frozen RTL, held 93,288. Run
16's placement, without the request and load registers, had 13,022 of the
top's own.

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the RTL of section 8.8 the block testbench catches 28 and
18 of them, and its runs reach 99.8% of the lines and 99.0% of the branches.
No port can tell the four survivors below from the design, so no test can
catch them. The sign-off's own proof did not decide them, because the block
is too large for it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Mutant
     - Reason
   * - 2
     - One bit of the release order in tile 2's stub buffer inverted,
       which swaps two late stubs that are held at once.
     - A tile never holds two late stubs at once. Each release reserves a
       grid slot, so releases are at least II cycles apart and a held late
       stub waits at most one cycle behind an on-time response, while the
       next stub reaches the buffer at least two cycles later. A count at
       the tile ports over the 12 runs found no late response while another
       stub of the same tile was released, in 1,683 late responses.
   * - 29
     - Bit 31 of the B input of one AND in the carry-save tree of a
       multiplier in tile 1 stuck at 1.
     - In the elaborated design the A input of that AND is 31 bits wide and
       zero-extended, so output bit 31 is 0 whatever B holds.
   * - 91
     - The AND of the eight column reset branches stuck at 1, so
       ``columns_running`` is 1 after the first clock edge.
     - The branches carry the same value in the same cycle. The dispatcher
       also needs ``ring_ready``, which the west branch clears in the cycle
       in which ``columns_running`` falls, and which rises at the earliest
       two cycles after the branches rise, one cycle after
       ``columns_running``. So ``columns_running`` never decides.
   * - 105
     - The load enable of ``done_saturation`` in tile 10's step engine
       stuck at 1, so the register loads in every cycle.
     - The register is read only with ``done_valid``, which is the enable
       delayed by one cycle, so every cycle that reads it sees the same
       value.


10 Choice of MULTIPLIERS
========================

``MULTIPLIERS`` is set once after the first synthesis of the tile, to the
value among 6, 7 and 8 that brings the tile nearest 25,000 cells. Fewer than
6 units are excluded, because at II of 8 or 9 the late-stub margin
L + II - 1 would need L of 12 or less. If no value comes near 25,000 cells,
the planned size is corrected and the function is kept.

The first synthesis of the tile gave the cell counts below, all above the
planned 25,000.

===========  ======
MULTIPLIERS  Cells
===========  ======
6            42,738
7            46,092
8            49,137
===========  ======

Six is the nearest, so the chosen value is MULTIPLIERS = 6, which gives
II = 6 and 7 x II = 42 cycles per 16 candidates. The planned tile size is
corrected to 42,738 cells (section 1.1), and the function is kept.


11 Reference Model and Vectors
==============================

The reference model ``model/kf_model.py`` implements the arithmetic of
section 3 and the packet handling of sections 2.2 and 2.3. Its functions
``expand``, ``step`` and ``refit_track`` cover one track, and its
``RefitBlock`` class takes stub beats and candidate stream words in arrival
order and returns the result word of each candidate without timing. The
model does not predict status bit 98. ``--self-test`` checks hand-computed
values, and ``--check`` recomputes a vector directory.

The generator ``model/gen_cases.py`` writes the seeded vectors below into
``tests/cases``. All files are hexadecimal text, one word per line, most
significant digit first, with a leading comment line, readable by
``$readmemh``.

=======================  ============  ==========================================
File                     Word (bits)   Contents
=======================  ============  ==========================================
stub_ring.hex            64            2,048 ring entries served by the tile bench
tile_tracks.hex          224, 224,     per track, load beats 0 and 1 (context
                         128           bits 0) and the expected result
tile_steps.hex           256           per track, the context after each of the
                                       seven steps, with clamp and saturation so
                                       far in bits 198 and 199
refit_beats.hex          128           stub beats from reset on, flagged at
                                       beats 0, 1,024 and 2,048
refit_coef.hex           192           lower then upper half of rows 0 to 63
refit_candidates.hex     192           candidate packets
refit_present.hex        32            per candidate, the beat index after
                                       which it may be presented
refit_expected.hex       128           per candidate, the expected result
refit_stress_beats.hex   128           stub beats of the stress stream
refit_stress_rows.hex    256           per stress candidate, the coefficient row
                                       it reads, written just before it
refit_stress_candidates  192           stress candidate packets
.hex
refit_stress_present     32            per stress candidate, the beat index
.hex                                   after which it may be presented
refit_stress_expected    128           per stress candidate, the expected result
.hex
recip_table.hex          18            the 64 reciprocal seeds
=======================  ============  ==========================================

The tracks are straight in r-phi and r-z at the scales of section 3.2, with
transverse momentum of 2 to 50 GeV, stubs at the outer tracker radii of 230
to 1,100 mm and resolutions of 27 um in r-phi and 0.43 mm (inner layers) or
4 mm (outer layers) in z. The tile set adds tracks that saturate, one whose
zero codes clamp S, and one with zero noise codes. Every candidate of the
block set is free of status bits. The stress stream starts with every track
of the tile set and bursts of 40 candidates that read one bank, so its
results carry status bits 99 and 100, and late stubs occur.
