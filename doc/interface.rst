=====================
Rockport-KF Interface
=====================

1 Ports
=======

The block ``kf_refit`` exchanges three streams with its neighbours in the
correlator. Candidates and configuration packets arrive from the
track-cluster matcher on a valid/ready port. Stubs arrive from the stub
router on a port that has a valid but no ready. Refit tracks leave for the
electron sorter on a valid/ready port. Inside the block, the top serves 16
tiles (``kf_tile``) through the tile ports of section 5. The function, the
arithmetic, rate and latency, and the overwrite check are defined in the
specification. This document gives what is seen at the ports.

1.1 Conventions
---------------

Every port except ``rst_n`` is synchronous to the rising edge of ``clk``. A
signal is said to be high in cycle n when it is high at the rising edge that
ends cycle n. Registered outputs change only just after a rising edge. Bit 0
is the least significant bit, ``[hi:lo]`` is a field, ``[lo +: w]`` is the
field of width w that starts at bit lo, and s18 is an 18-bit two's
complement number. Fields marked reserved are sent as 0 and ignored by the
receiver.

Cycle numbers that depend on the pipeline depth are those of the RTL at six
multipliers, measured at the pins in simulation.

1.2 Top-level ports
-------------------

The ports of ``kf_refit`` are listed below. The reset column gives the value
of an output, or the treatment of an input, while the block is in reset
(section 7).

===============  ===  =====  =====  ================  ==============================================
Port             Dir  Width  Clock  Reset             Meaning
===============  ===  =====  =====  ================  ==============================================
clk              in   1                               Block clock, 1.0 GHz in mode func and 100 MHz
                                                      in mode shift
rst_n            in   1      none                     Block reset, active low, asynchronous at the
                                                      pin. Synchronized inside for assertion and
                                                      release. Minimum low time 32 cycles
candidate_valid  in   1      clk    no transfer       A word is offered on candidate_data
candidate_ready  out  1      clk    0                 Registered. A word offered in this cycle is
                                                      taken
candidate_data   in   192    clk                      Candidate stream word (section 2)
stub_valid       in   1      clk    beat dropped      A stub beat is on stub_data. There is no
                                                      ready, and a beat is taken in every cycle in
                                                      which stub_valid is high
stub_data        in   128    clk                      Stub beat, even-lane stub in [63:0] and
                                                      odd-lane stub in [127:64] (section 3)
result_valid     out  1      clk    0                 Registered. A result word is offered on
                                                      result_data
result_ready     in   1      clk    no transfer       The offered result is taken in this cycle
result_data      out  128    clk    not reset         Result word (section 4.2), meaningful while
                                                      result_valid is high
scan_en          in   1      clk                      Scan shift enable and test enable of the clock
                                                      gates. Held at 0 in mode func
test_mode        in   1      none                     Held at 1 in mode shift, where rst_n drives
                                                      the reset directly instead of through the
                                                      synchronizer. Held at 0 in mode func
scan_in          in   16     clk                      Scan input of chain i at bit i
scan_out         out  16     clk    not reset         Scan output of chain i at bit i, with no
                                                      meaning in mode func
===============  ===  =====  =====  ================  ==============================================

The order of the flip-flops in the 16 chains is given in the specification,
section 9.


2 Candidate Stream
==================

2.1 Handshake
-------------

A word transfers in each cycle in which ``candidate_valid`` and
``candidate_ready`` are both high. The rules are:

- Once the matcher raises ``candidate_valid``, it must keep it high until
  the word transfers, and ``candidate_data`` must not change while the word
  waits.
- In the cycle after a transfer the matcher may offer the next word by
  keeping ``candidate_valid`` high with new data.
- ``candidate_ready`` is a registered output and does not depend on
  ``candidate_valid`` in the same cycle. It can be high while no word is
  offered, and it can fall in any cycle.
- The port takes at most one word per cycle. Because each load takes two
  beats, the sustained rate is at most one candidate packet every two
  cycles.

The decode pipeline holds two words behind the port register, and the
dispatcher acts on the word at its head. ``candidate_ready`` is low while
the decode pipeline is full, counting the word in the port register, and
while no tile has a free track context. Because the free contexts reach it
late, it is low only from the cycle in which the header beat that takes the
last free context reaches the tile pins (section 5.3), and it rises again no
earlier than four cycles after a result that frees a context enters the
top's receive buffer (section 5.5). It is also low during reset, until every
tile has left reset, and until the first flagged stub beat after reset has
been written (section 3.4).

2.2 Word types
--------------

Bits [191:190] of every word select its type, as listed below. Every type
uses the same handshake, and packets take effect in the order in which they
transfer.

======  ========================  ==============================================
Type    Packet                    Action
======  ========================  ==============================================
01      candidate                 refit, with the coefficient row of its eta bin
                                  as left by the packets before it
10      coefficient lower half    held in the staging register (section 6)
11      coefficient upper half    writes the row if it matches the staged lower
                                  half (section 6)
00      unknown                   accepted and dropped, with no effect on the
                                  staging register or the coefficient memory
======  ========================  ==============================================

2.3 Candidate packet
--------------------

A candidate packet has the fields below. The scales of the seed and
measurement fields are given in the specification, section 3.2.

==========  ================  ==========  ============================================
Bits        Field             Format      Meaning
==========  ================  ==========  ============================================
[7:0]       tag               8 bits      returned unchanged in the result word
[13:8]      eta bin           unsigned    coefficient row used by the track
[31:14]     k                 s18         seed curvature
[49:32]     phi0              s18         seed azimuth at the beam line
[67:50]     t                 s18         seed tan lambda
[85:68]     z0                s18         seed z at the beam line
[151:86]    stub addresses    6 x 11      address i (0 to 5) at ``[86+11*i +: 11]``,
                              bits        read for step i + 1
[169:152]   cluster phi       s18         measurement of step 7
[187:170]   cluster z         s18         measurement of step 7
[189:188]   reserved                      sent as 0
[191:190]   type              01
==========  ================  ==========  ============================================

2.4 Coefficient packets
-----------------------

A coefficient row of 256 bits is sent as two packets, a lower half and an
upper half, with the fields below. The fields of the row are given in the
specification, section 3.3.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
[127:0]     half row      row bits [127:0] in a lower half, row bits [255:128]
                          in an upper half
[133:128]   row           row number (eta bin), unsigned
[189:134]   reserved      sent as 0
[191:190]   type          10 for a lower half, 11 for an upper half
==========  ============  ====================================================

The coefficient memory is not initialized by reset. Every row that a
candidate uses must be written after power-up, before that candidate is
offered.

2.5 Presentation and window
---------------------------

The block records the reference of a candidate (specification, section 5.3)
in the cycle in which the candidate first appears at the port, which is the
cycle in which ``candidate_valid`` rises or the cycle after a transfer in
which it stays high. The matcher must present a candidate no earlier than the
cycle after the beat that carries its last stub. A candidate presented
earlier reads that stub as overwritten.

A stub stays readable until the ring has advanced 1,024 beats past it,
counted to the cycle in which the block reads it. Time that a candidate
spends waiting at the port, in the decode pipeline or in a tile counts
against this window.

2.6 Timing
----------

An accepted candidate reaches its tile as the header beat of a load 5
cycles after its transfer, and the second beat follows in the next cycle,
when no other candidate competes. The port register and the load stages of
the specification's section 8.8 add one cycle each to this figure. The port
takes configuration packets at 2 words per 3 cycles (a full coefficient
load of 128 packets in 192 cycles). A configuration packet takes effect
once the words ahead of it have left the decode pipeline. The coefficient
memory is read exactly once per candidate.


3 Stub Stream
=============

3.1 Beats
---------

A beat is taken in each cycle in which ``stub_valid`` is high, except in
reset and before the first flagged beat after reset (section 3.4). The
router may send a beat in every cycle. The fields of a beat are listed below.

==========  ========================================================
Bits        Contents
==========  ========================================================
[63:0]      even-lane stub, written at the write pointer
[127:64]    odd-lane stub, written at the write pointer plus one
==========  ========================================================

Each stub has the fields below. A stub is stored with all 64 bits and is
returned to the tile as stored.

========  ============  ============  ==============================================
Bits      Field         Format        Meaning
========  ============  ============  ==============================================
[17:0]    phi           s18           stub phi, scale of phi0
[35:18]   z             s18           stub z, scale of z0
[47:36]   r             unsigned      stub radius, LSB 0.5 mm
[62:48]   reserved                    sent as 0, stored
[63]      start flag    1 bit         meaningful on the even lane only (section 3.4)
========  ============  ============  ==============================================

3.2 Ring
--------

The ring holds 2,048 stubs. Stub address A selects bank ``A[2:0]`` and row
``A[10:3]``. Each written beat puts its even lane at the write pointer and
its odd lane at the pointer plus one, and then advances the pointer by two,
modulo 2,048. The two stubs of a beat therefore always fall in different
banks.

3.3 Stub router duties
----------------------

The router must set the start flag on every beat that its own count places
at address 0, which is every 1,024 beats, and on its first beat after its
own reset. In normal operation the flag is therefore set only on a beat that
the block writes at address 0, and such a flag has no other effect. After a
reset that it shares with the block, the router sends its first flag no
earlier than N_ACCEPT + 1 cycles after it releases its own reset
(specification, section 5.1). The matcher restarts its own count at the same
flagged beat.

3.4 Start flag and realignment
------------------------------

After a reset the block drops every beat until the first flagged beat. That
beat is written at addresses 0 and 1 and leaves the pointer at 2. The first
cycle after ``rst_n`` rises in which a beat can be accepted is N_ACCEPT,
given in the specification, section 5.1. Because the router flags every
beat at address 0, the block is writing the ring again at most 1,024 beats
after its reset ends.

A flagged beat that arrives while the pointer is not 0 is a realignment. It
is written at addresses 0 and 1 like any flagged beat, and every candidate
reference held in the block is marked stale. Every later stub read of those
candidates is then flagged (section 3.5), so the result of a candidate
carries status bit 98 if it reads any stub after the realignment. A track
that has read all six stubs before it comes out with a clean status,
because its stubs were read before the ring restarted.

3.5 Overwritten stubs
---------------------

A stub that has been written over is still read and used in its step, and
the track's result carries status bit 98. The bit is set when the
overwrite check (specification, section 5.4) flags any of the six stub
reads of the track, which happens when:

- the address has been written since the candidate's reference,
- a full lap of the ring has passed since the reference,
- a realignment has been written while the reference was held,
- the candidate was already valid at the port in or before the cycle in
  which the first flagged beat after reset was at the stub pins, or
- after a reset of the block, the address has not yet been written since
  the first flagged beat, and the ring has not yet been filled once
  (specification, section 5.5).

A result with bit 98 clear was therefore computed from the stubs as they
stood after the beats received before the candidate was first presented.
Bit 98 can also be set when the stubs are unchanged (after a realignment or
a reset), because the stale conditions do not look at the addresses.


4 Result Stream
===============

4.1 Handshake
-------------

A result transfers in each cycle in which ``result_valid`` and
``result_ready`` are both high. The rules are:

- ``result_valid`` is a registered output. Once it is high it stays high,
  with ``result_data`` unchanged, until the result transfers. The only
  exception is reset (section 7.1).
- ``result_ready`` may change in any cycle and may be high while no result
  is offered.
- The port sends at most one result per cycle.

Under a long back-pressure the tiles fill up and ``candidate_ready`` falls,
while stubs keep arriving. A candidate that waits then can lose its stubs
to the window of section 2.5, and its result carries status bit 98.

4.2 Result word
---------------

The result word has the fields below. The same word is sent by the tile on
``refit_data``.

==========  ============  ======================================================
Bits        Field         Contents
==========  ============  ======================================================
[7:0]       tag           tag of the candidate
[25:8]      k             final curvature, s18
[43:26]     phi0          final phi0, s18
[61:44]     t             final tan lambda, s18
[79:62]     z0            final z0, s18
[97:80]     chi           chi-square, s18, LSB 1/16, never negative
[98]        overwritten   a stub read of the track was flagged (section 3.5)
[99]        clamp         the innovation variance was clamped in a step of the
                          track
[100]       saturation    a sat() or the abs(a) limit clipped in a step of the
                          track
[127:101]   zero
==========  ============  ======================================================

4.3 Timing
----------

The result port has the timing below, counted at the block and tile pins
with no competing traffic. Column c (0 in the west to 7 in the east) holds
the north tile c and the south tile c + 8, and each column east of a tile
adds one merge stage to its path.

==========================================================  ==================================
Interval                                                    Cycles
==========================================================  ==================================
refit_valid of a tile in column c to result_valid           10 - c (3 in column 7, 10 in
                                                            column 0)
candidate transfer to result transfer, lone candidate       145 - c (138 to 145, limit 160,
                                                            specification, section 4.4)
==========================================================  ==================================

4.4 Order
---------

Each accepted candidate packet gives exactly one result, unless a reset of
the block intervenes. The results of different tiles, and of the contexts of one
tile, leave in any order. The order is free, and the sorter and any checker
must match a result to its candidate by tag. The block does not look at the
tag, so tags of candidates in flight at the same time should differ.


5 Tile Ports
============

5.1 Port list
-------------

The ports of ``kf_tile`` are listed below. Every input and output is
registered at the tile boundary, and every port is synchronous to ``clk``.
``rst_n`` comes from the top's reset pipeline, from the branch of the tile's
column, which also resets the top's side of the tile's ports.

====================  ===  =====  ==============  ============================================
Port                  Dir  Width  Reset           Meaning
====================  ===  =====  ==============  ============================================
clk                   in   1                      Block clock
rst_n                 in   1                      Synchronous reset, active low
load_valid            in   1      ignored         A load beat is on load_data (section 5.3)
load_data             in   224                    Load beat. The same beat can reach several
                                                  tiles, and a tile takes it only with its own
                                                  load_valid
request_valid         out  1      0               One-cycle pulse, a stub request
request_address       out  11     not reset       Ring address of the requested stub
request_track         out  2      not reset       Context of the requesting track
request_credit        in   1      ignored         One-cycle pulse, one per freed entry of the
                                                  top's request buffer
release_valid         out  1      0               One-cycle pulse, send the buffered stub of
                                                  release_track
release_track         out  2      not reset       Context whose stub is released
response_valid        in   1      ignored         One-cycle pulse, a stub is delivered
response_track        in   2                      Context of the delivered stub
response_data         in   64                     The stub as stored in the ring
response_overwritten  in   1                      Result of the overwrite check for this stub
                                                  read
refit_valid           out  1      0               One-cycle pulse, a result to the merge
refit_track           out  2      not reset       Context of the result, freed by the top as in
                                                  section 5.5
refit_data            out  128    not reset       Result word (section 4.2)
refit_credit          in   1      ignored         One-cycle pulse, one per freed entry of the
                                                  top's receive buffer
scan_en               in   1                      Scan shift enable and test enable of the
                                                  clock gates, 0 in mode func
scan_in               in   4                      Scan inputs of the tile's four chains
scan_out              out  4                      Scan outputs of the tile's four chains
====================  ===  =====  ==============  ============================================

The data and track outputs are meaningful only in a cycle in which their
valid is high.

5.2 Credits
-----------

The request port (tile to top) and the refit port (tile to top) carry no
ready. They cross the tile boundary with credits, because a ready
registered on both sides would let one item transfer twice. The rules are:

- The receiver owns a two-entry buffer for the port.
- The sender starts with two credits after each reset and sends one item
  per credit, at most one item per cycle.
- The receiver returns a registered one-cycle credit pulse for each entry
  that it frees, at most one pulse per cycle.
- An item sent in the cycle after a credit pulse at the sender's pins finds
  its entry free. An item sent without a credit finds no entry and is lost.

The top frees a request entry when the request wins its bank, and a result
entry when the merge takes the result.

5.3 Load
--------

The top loads a candidate into a free context in two consecutive cycles.
``load_valid`` is high in both, with the header beat in the first and the
rest of the coefficient row in the second. The top loads only a context
that is free, and it sends at most one load at a time over the whole block.
It loads each candidate into the next tile after the one it loaded last, in
the order u_tile_00 to u_tile_15, that has a free context (u_tile_00 first
after reset), into that tile's lowest free context. A context counts as
free for a load once its result entered the top's receive buffer six cycles
or more before the load's header beat reaches the tile pins.
The header beat has the fields below.

==========  ====================  ==============================================
Bits        Field                 Meaning
==========  ====================  ==============================================
[1:0]       context               track context to load
[9:2]       tag                   candidate bits [7:0]
[27:10]     k                     candidate bits [31:14]
[45:28]     phi0                  candidate bits [49:32]
[63:46]     t                     candidate bits [67:50]
[81:64]     z0                    candidate bits [85:68]
[99:82]     cluster phi           candidate bits [169:152]
[117:100]   cluster z             candidate bits [187:170]
[183:118]   stub addresses        address i at ``[118+11*i +: 11]``, candidate
                                  bits [151:86]
[223:184]   row bits [39:0]       coefficient row of the eta bin
==========  ====================  ==============================================

The second beat has the fields below.

==========  ====================  ==============================================
Bits        Field                 Meaning
==========  ====================  ==============================================
[215:0]     row bits [255:40]     rest of the coefficient row
[223:216]   zero
==========  ====================  ==============================================

5.4 Request, release and response
---------------------------------

The tile fetches each stub in two moves. It requests the stub early, and the
top reads it into a buffer that holds one stub per track. It then releases
the stub when its issue slot comes near. The rules are:

- The tile requests the first stub of a track on its header beat and the
  stub of step k + 1 when step k issues. A request needs a request credit.
- The tile has at most one outstanding request per track, and releases each
  requested stub exactly once.
- The top holds a requested stub from 2 cycles after the
  ``request_credit`` pulse of its request at the tile pins.
- If the tile drives ``release_valid`` for track c in cycle n and the top
  holds the stub of track c by cycle n + 1, the top drives
  ``response_valid`` with that stub at the tile pins in cycle n + 3 exactly
  (RELEASE_TO_RESPONSE). This is the case when the credit pulse of the
  request came in cycle n - 1 or earlier.
- Otherwise the stub is late, and the response comes after n + 3, at the
  earliest 4 cycles after the credit pulse.
- The top sends at most one response per tile per cycle. A response due in
  cycle n + 3 always goes first, so a held stub is never delayed. Late
  responses take the other cycles, the oldest release first.
- ``response_valid`` comes only for a track that has been released.
- The top reads at most one stub of a tile every other cycle. When both
  requests of a tile wait, the second is read at the earliest two cycles
  after the first (specification, section 8.8), and its credit pulse comes
  accordingly.

The tile releases a stub RELEASE_TO_RESPONSE + 1 = 4 cycles before the issue
slot that it has reserved for the track, so that a held stub is in the
tile's port register in the issue cycle. The issue rules and the step
latency are given in the specification, sections 4.2 and 4.3.

5.5 Refit
---------

When step 7 of a track writes back, the tile sends the result word on
``refit_data`` with the context on ``refit_track``, against a refit credit.
A finished context waits in the tile under back-pressure and is reused only
after the top loads it again. The top frees the context named by
``refit_track`` when the result enters the top's receive buffer, so a
result held in the merge holds no context.

5.6 Timing
----------

The tile ports have the timing below, counted at the tile pins. The rows
without contention assume that no other request competes for the bank and
that the merge stage of the column is empty. The step latency rows count
from the cycle in which the stub is in the tile's port register, as the
specification does in section 4.3, with L = 15.

==========================================================  ==================================
Interval                                                    Cycles
==========================================================  ==================================
header beat to the first request_valid                      2
issue of step k to the request_valid of step k + 1          1
request_valid to its request_credit, no contention          4 (5 when a beat is written to
                                                            the bank pair)
request_valid to stub held by the top, no contention        6 (7 when a beat is written to
                                                            the bank pair)
second of two requests sent in consecutive cycles, to its   5, since the first holds the head
request_credit, no other contention                         one cycle longer (section 6, case 3)
release_valid to response_valid, stub held                  3 exactly
release_valid to the issue of its step, stub held           4 exactly
port register to write-back, stub held at its release       15
port register to write-back, late stub                      at most L + II - 1 = 20
write-back of step 7 to refit_valid                         2
refit_valid to its refit_credit, no contention              2
==========================================================  ==================================


6 Shared Resources and Order
============================

Requests that meet on one address or resource have the outcomes listed
below. Where the outcome says that the order is free, a checker must accept
every order.

====  ==================================  ==========================================================
No.   Case                                Outcome
====  ==================================  ==========================================================
1     stub write and stub read on one     The write takes the bank. The read waits and competes
      bank in one cycle                   again in a later cycle.
2     write and read of one stub address  They never share a cycle (case above). A read after the
                                          write returns the new stub, and the overwrite check flags
                                          it if the address was written since the candidate's
                                          reference. A read before the write returns the old stub.
                                          Which comes first is decided by arbitration and is free,
                                          and status bit 98 shows it.
3     two tiles on one bank in one cycle  The north and south tile of a column share one request
                                          to the banks. When both wait, the column offers them in
                                          turn, north first after reset, and the turn passes in the
                                          cycle after the offered request wins. Each bank serves one
                                          read per cycle, after the stub write, which always goes
                                          first, by round-robin over the eight columns, starting
                                          after the column that the bank served last, and takes no
                                          request in a cycle from the column that it served in the
                                          cycle before (that tile still shows the head it was
                                          granted). The others wait. Each tile offers only its
                                          oldest request, so its requests are read in the order it
                                          sent them.
4     reads of different banks in one     Reads from different columns are all served in the same
      cycle                               cycle. A column wins at most one bank per cycle.
5     two responses due at one tile in    A response due exactly 3 cycles after its release (the
      one cycle                           stub was held) goes first. Late responses follow in later
                                          cycles, the oldest release first.
6     coefficient write and candidate     Arrival order at the candidate port. A candidate after the
      read of one row                     upper half reads the new row, and a candidate before the
                                          lower half or between the two halves reads the old row.
7     lower(5), lower(9), upper(5)        Nothing is written for row 5. The lower half of row 9
                                          stays staged, and an upper(9) that follows writes row 9.
8     upper half with no lower half       Dropped. The staging register is unchanged.
      staged
9     lower(5), upper(5), upper(5)        Row 5 is written once. The second upper half is dropped.
10    lower(5), lower(5)                  The second lower half replaces the first.
11    unknown word between two halves     Dropped. The staged half is kept.
12    results of several tiles ready      The merge takes them by weighted round-robin, which gives
                                          every tile an equal share of the result port under
                                          back-pressure. The order of results between tiles is free,
                                          and a checker matches them by tag.
13    late stubs of two tracks of one     Each track keeps its own reservation, moved by exactly II,
      tile                                and never takes a slot that another track has reserved.
                                          New slots go to the track loaded first.
14    flagged beat at a pointer other     Realignment. Every held reference is marked stale (section
      than 0                              3.4).
15    candidate presented in the cycle    The stub is read as overwritten and bit 98 is set.
      of its last stub's beat, or
      earlier
16    candidate waiting at the port       Accepted with its reference stale, so its result carries
      across the first flagged beat       bit 98.
      after reset
====  ==================================  ==========================================================


7 Reset at the Ports
====================

7.1 Top-level ports
-------------------

``rst_n`` is asynchronous at the pin. A two-flop synchronizer samples it for
both assertion and release, so every output changes only on ``clk``, also
when ``rst_n`` falls or rises between two edges. The ports are closed from
registered reset state, no later than the cycle in which the first internal
register enters reset. The router and the matcher keep running through a
reset of the block.

The cycles of the assertion below are counted from the first rising edge of
``clk`` at which the synchronizer samples ``rst_n`` low, and cycle 0 begins
at that edge. The first clocked reset cycle, the first in which the
synchronized reset is asserted, is cycle 1. Because ``rst_n`` is
asynchronous at the pin, the synchronizer can sample the fall one edge
late, so each cycle below is uncertain by one cycle against the pin. The
behaviour of each port is listed below.

==========  ==================  ================================================
Port        Closed from cycle   A transfer before the port closes
==========  ==================  ================================================
candidate   2, with             is accepted. A candidate packet is then lost
            candidate_ready     and produces no result. A coefficient packet
            low                 takes effect unless it still waits in the
                                decode pipeline behind a candidate that has
                                no context. Such a packet may or may not
                                take effect
stub        1, with the beat    is written if it was in cycle 0 or earlier, but
            dropped             is not used, because the ring restarts at the
                                next flag
result      4, with             is a complete result, which is not sent again
            result_valid low
==========  ==================  ================================================

Candidates accepted before the candidate port closes are lost, together
with every candidate still held in the block or in the tiles, and none of
them produces a result after the reset. ``result_valid`` falls in cycle 4
without a transfer if the offered result has not been taken by then, and
that result is lost with every other result held in the block. The
coefficient memory and the stub banks keep their contents, but the ring is
not used again before the next flag. The coefficient staging register is
cleared, so a row whose lower half was sent before the reset must be sent
again in full.

The cycles of the release below are counted from the first rising edge of
``clk`` at which the synchronizer samples ``rst_n`` high, as in the
specification, section 5.1, and cycle 0 begins at that edge. The behaviour
of each port after release is listed below.

==========  ==================================================================
Port        After release
==========  ==================================================================
stub        Beats before cycle N_ACCEPT (specification, section 5.1) are
            dropped. From N_ACCEPT on, beats are dropped until the first
            flagged beat, which is written at addresses 0 and 1.
candidate   candidate_ready stays low until every tile has left reset (rst_n
            high at the tile pins from cycle 5) and rises 3 cycles after the
            first flagged beat was at the stub pins, so in cycle 8 at the
            earliest. A word offered in the first cycle in which
            candidate_ready is high transfers.
result      result_valid stays low until the first result of a candidate
            accepted after the reset.
==========  ==================================================================

7.2 Tile ports
--------------

A tile and the top's side of its ports take branches of the reset pipeline
of the same depth (the tile's own column, and for the load bus the column
of its load stage), so both ends of each tile port are in reset in the same
cycles.
An item on a tile port in those cycles is dropped at both ends, and both
ends restart empty, with two request credits and two refit credits in the
tile and no stub held for any track. The tile ignores ``load_valid``,
``request_credit``, ``response_valid`` and ``refit_credit`` in every cycle in
which its ``rst_n`` is low. Its outputs ``request_valid``, ``release_valid``
and ``refit_valid`` are low from cycle 2, counted from the first cycle in
which ``rst_n`` is low at the tile pin (cycle 0). They can still be high in
cycles 0 and 1, when the top's side already drops them. Every track context
is cleared, because its valid bit and step count sit on ungated flip-flops
and every context clock gate is enabled while reset is asserted.

After ``rst_n`` rises at the tile pin, the tile accepts a load beat from
cycle 0, the first cycle with ``rst_n`` high. A header beat in that cycle is
kept.
