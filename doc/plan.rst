Mikeno-L2F plan
===============

Mikeno-L2F holds the tags of a phone cluster's 1 MB, 8-way L2 and the engine
that takes the cluster out of coherence before it powers down. The tags sit in
eight identical bank partitions (``l2f_bank``, placed as ``u_bank0`` to
``u_bank7``) in two rows of four, on either side of a horizontal spine of top
logic (``l2f_top``). The block is built in ASAP7 with the platform's
``fakeram_256x64`` memories and runs on one clock, ``clk``, with a period of
941 ps.

This plan is the specification of the block. The ports, packet formats,
registers and the outcome wherever two requests meet are given in
"Mikeno-L2F interface" and are not repeated here. Figures that have not been
measured yet are marked as planned or as estimates.

Normal operation
----------------

The L2 control sends tag requests on two request channels. A ``LOOKUP`` finds
a line, a ``FILL`` allocates one and an ``UPDATE`` sets the state of a present
line. The top decodes the bank from the line address and passes the request to
that bank, whose tag pipeline reads the set, compares the eight tags and writes
the new state. A ``FILL`` that displaces a dirty line puts it in the bank's
victim queue. From there the victim moves to the top's writeback buffer and
leaves on the ``wb_`` port as a writeback request when a credit is held. The
data banks read the line's data from the way and return the credit.

The cluster interconnect snoops the L2 on the ``snp_`` port. The top sends
each snoop to its bank and searches the writeback buffer at the same time. The
bank answers from the tags or, for a victim whose writeback has not left the
port, from its victim queue. Snoop responses leave in the order of the snoops.

Before the cluster powers down, the L2 control writes ``CTRL`` with a bank
mask and the start bit. The set walker of every selected bank then reads each
of its 256 sets and writes it back with every line invalid, after queueing
every dirty line for writeback. The walk uses only the pipeline slots that
requests and snoops leave free, so the interconnect keeps snooping throughout.
Fills and updates to the selected banks are refused while the flush runs. The
L2 control polls ``STATUS`` until the flush is complete, at which point every
dirty line has been written back and every credit has returned.

Ports and registers
-------------------

The top-level ports are grouped below. Bit fields, packets and the bank
partition's ports are in "Mikeno-L2F interface", sections "Top-level ports"
and "Bank partition ports".

.. list-table::
   :header-rows: 1

   * - group
     - direction and width
     - edge
     - use
   * - ``clk``
     - in, 1
     - southwest corner
     - the only clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in, 1
     - west, in the spine
     - synchronous reset, active low
   * - ``req0_``, ``req1_``
     - 64 in (valid/ready), 48 out (valid)
     - north
     - tag requests and configuration (channel 0 only)
   * - ``snp_``
     - 56 in (valid/ready), 8 out (valid)
     - east, in the spine
     - snoops and their responses, in order
   * - ``wb_``
     - 48 out, 1 credit in
     - north
     - writeback requests to the data banks, 8 credits
   * - ``scan_``
     - ``scan_en``, 10 in, 10 out
     - west, in the spine; east for the chains of ``u_bank2``, ``u_bank3``,
       ``u_bank6`` and ``u_bank7``
     - scan chains, one per bank and two in the top

The configuration registers sit in the flush sequencer and are reached by
``CFG_WRITE`` and ``CFG_READ`` packets on channel 0.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - use
   * - 8'h00
     - ``CTRL``
     - start a flush of the banks in the mask
   * - 8'h01
     - ``STATUS``
     - busy, complete, initialised, ECC error count and place, credit overflow
   * - 8'h02
     - ``INJECT``
     - arm a one- or two-bit error in the next word a bank writes
   * - 8'h03
     - ``LEVELS``
     - credits held, writeback buffer occupancy, bank done flags

Units
-----

The bank partition is placed eight times. The first estimate was about
20,000 cells. At synthesis with ``VQ_DEPTH`` 12 it is about 17,500 (17,531,
of them 2,861 flops). The pipeline came in under its estimate, because its
next-state logic shares one encoder and one set of syndrome decoders between
the four SRAM words, and the victim queue holds the rest (5,851 cells at 12
entries, 3,756 at 8).

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``l2f_tag_pipe``
     - six-stage pipeline shared by requests, snoops and the walker: issue,
       ECC check and correct, tag compare, next state, encode and write
   * - ``l2f_set_walker``
     - one progress bit per set, next-set search, initialisation sweep after
       reset
   * - ``l2f_victim_queue``
     - ``VQ_DEPTH`` dirty victims, several inserted in one cycle, searched by
       address, offered to the top one at a time
   * - ``l2f_ecc_enc``, ``l2f_ecc_dec``
     - (32,26) SEC-DED encoder and syndrome decoder
   * - ``l2f_tag_sram``
     - wrapper around ``fakeram_256x64``, four per bank, which holds chip
       enable low in shift mode
   * - ``l2f_clock_gate``
     - wrapper around ``ICGx1_ASAP7_75t_L`` with ``scan_en`` as test enable

The top's own logic was first estimated at about 14,000 cells. At synthesis
it is about 25,300 (25,342). The writeback buffer (11,378) and the snoop
distribution (7,745) hold most of the difference: every snoop compares its
line against the 16 buffer entries, the entering victim and the 8 lines whose
credits are out, and the buffer forms its oldest-entry pick four ways, one
for each combination of the late snoop signals. With eight banks the block
is about 165,600 cells, against the requirement's about 174,000.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``l2f_req_dist``
     - two request channels, bank decode, one request per bank per cycle with
       round robin between the channels, configuration packets to the
       sequencer, count of responses owed by each bank, and a ring per bank
       that marks the owed responses of ``FILL`` and ``UPDATE`` requests
   * - ``l2f_rsp_merge``
     - per channel, responses of eight banks and the sequencer onto one 48-bit
       response, in order for each bank
   * - ``l2f_snoop_dist``
     - snoop port, bank decode and broadcast, table of up to 12 snoops in
       flight, in-order response queue, merge with the buffer's result, and
       for each snoop the owed ``UPDATE`` responses that it may follow
   * - ``l2f_wb_buffer``
     - 16 entries searched by every snoop, oldest-first issue, credit counter,
       list of sent writebacks awaiting their credits
   * - ``l2f_flush_seq``
     - configuration registers, start, bank mask, completion, status, error
       injection

The response merge registers each bank's head in a landing register and
picks among the banks round robin. The sequencer's responses and
``BAD_REQUEST`` answers are one-cycle pulses without storage, so they take
their channel's output register ahead of the banks. A ``BAD_REQUEST`` goes
only when its channel owes no response, so it never holds a bank response
back. Configuration packets could hold bank responses back without bound,
since one can act in every cycle. When the response of the configuration
packet that acted in the previous cycle takes channel 0's output register
and a bank response for channel 0 is ready to leave, the configuration
packet at the head of channel 0's queue is therefore held for one cycle. The
bank response takes the free cycle, so each configuration response delays
the channel's bank responses by at most one cycle, and every configuration
response is valid two cycles after its packet acts. A response counts as
owed on its channel until it leaves the landing register, so a
``BAD_REQUEST`` never passes one that waits there.

The L2 control writes an updated line's data when it has the ``UPDATED``,
and the data banks read a snoop's data after the snoop's answer. A snoop
answer that carries data must therefore leave after the ``UPDATED`` of every
``UPDATE`` that the bank applied before the snoop, and that ``UPDATED`` can
wait in the bank's response queue behind a ``FILLED``. The top cannot see
the order in which a bank's pipeline took a request and a snoop, so each
snoop collects the owed ``UPDATE`` responses that it may follow. These are
the owed ``UPDATE`` responses of its set when it leaves for its bank, taken
from the request distribution's ring, which holds each owed response's kind
and set in the bank's answer order. Every ``UPDATE`` that the bank takes
until the snoop's result returns is added as well. An answer with
``DataTransfer`` waits until all of them have left their landing registers.
A ``FILLED`` waits for snoops in flight, and a snoop may now wait for an
``UPDATED``. If that ``UPDATED`` sat behind the ``FILLED`` in the same bank,
the two would wait for each other. The request distribution therefore sends
an ``UPDATE`` only while its bank owes no ``FILL`` response. A ``FILL`` of
the other channel to that bank waits while the ``UPDATE`` is held. In the
cycle of its release the round robin of the channels orders the two, so at
most one such ``FILL`` passes it, and a run of fills cannot hold it for
ever. An ``UPDATED`` then waits only for responses
that wait for nothing, and the cycle cannot form. A snoop is kept away from
a line while its ``FILL`` is in flight by the interconnect, so a ``FILLED``
needs no such rule.

``VQ_DEPTH`` is a parameter of the bank package. The RTL sets it to 12, the
depth nearest the planned total of cells, and any value from 4 to 12 is
accepted (see `Main sizes and margins`_).

Address and tag entry
---------------------

A line address is PA[39:6]. The bank is PA[8:6], so consecutive lines go to
consecutive banks. The set is PA[16:9] and the tag PA[39:17]. A bank sees the
31-bit bank address {tag, set}.

An entry is 26 bits, {state[2:0], tag[22:0]}, with the state codes of the
interface. It is stored as a 32-bit codeword in which bits [25:0] are the entry
(tag in [22:0], state in [25:23]) and bits [31:26] are the check bits c0 to
c5. SRAM m of a bank holds ways 2m and 2m+1 of every set, way 2m in word bits
[31:0] and way 2m+1 in [63:32]. One read of the four SRAMs at the set address
therefore returns all eight ways.

The SRAM has no bit mask, so a write of one way writes the whole 64-bit word.
The other way of the word is written back exactly as it was read, never
re-encoded, so that an error in it stays visible.

Check code
~~~~~~~~~~

The code is an odd-weight-column (Hsiao) SEC-DED code. Each codeword bit has a
6-bit column. Check bit cj has the one-hot column with bit j set. The 26 entry
bits take every 6-bit value of weight 3 in ascending order (entry bits 0 to
19, values 6'h07 to 6'h38), followed by every value of weight 5 in ascending
order (entry bits 20 to 25, values 6'h1F to 6'h3E). Each check bit is the
exclusive OR of the 15 entry bits whose column has that bit set.

.. list-table::
   :header-rows: 1

   * - check bit
     - codeword bit
     - exclusive OR of entry bits
     - mask over entry [25:0]
   * - c0
     - 26
     - 0 1 2 4 5 7 10 11 13 16 20 21 22 23 24
     - 26'h1F12CB7
   * - c1
     - 27
     - 0 1 3 4 6 8 10 12 14 17 20 21 22 23 25
     - 26'h2F2555B
   * - c2
     - 28
     - 0 2 3 5 6 9 11 12 15 18 20 21 22 24 25
     - 26'h3749A6D
   * - c3
     - 29
     - 1 2 3 7 8 9 13 14 15 19 20 21 23 24 25
     - 26'h3B8E38E
   * - c4
     - 30
     - 4 5 6 7 8 9 16 17 18 19 20 22 23 24 25
     - 26'h3DF03F0
   * - c5
     - 31
     - 10 11 12 13 14 15 16 17 18 19 21 22 23 24 25
     - 26'h3EFFC00

The syndrome is the stored check bits XOR the check bits recomputed from the
stored entry. Because all 32 odd 6-bit values are used as columns, the
decoding is exact:

- A zero syndrome means no error.
- An odd syndrome equals the column of exactly one codeword bit, which is
  inverted. A one-hot syndrome names a check bit, and the entry needs no
  change.
- A non-zero even syndrome is a double-bit error.

The all-zero word is the codeword of an invalid entry with tag 0. It is what
the initialisation sweep and every invalidation write. Some further codewords
for checking an encoder:

=========  ==========  ================  =================
state      tag         entry             codeword
=========  ==========  ================  =================
S          23'h000001  26'h0800001       32'hF0800001
E          23'h2A5A5A  26'h12A5A5A       32'hB52A5A5A
O          23'h7FFFFF  26'h2FFFFFF       32'h0AFFFFFF
M          23'h123456  26'h3123456       32'h07123456
=========  ==========  ================  =================

Tag pipeline
------------

Each bank has one six-stage tag pipeline. Requests, snoops and the walker
share it, and with it the single port of each SRAM.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0 issue
     - one operation is chosen and drives the SRAM address
   * - S1 read
     - the four SRAM words arrive, syndromes are computed, and the operation's
       line is compared with every live victim queue entry
   * - S2 check
     - single-bit errors are corrected, the eight tags are compared, and the
       hit way and state are registered. The snoop result leaves the bank
   * - S3 update
     - next state, victim choice, victim queue insertion, response
   * - S4 encode
     - the new words are built, with changed ways encoded and the others as
       read
   * - S5 write
     - the words are written to the SRAMs that hold a changed way

An operation issued in cycle t reads in t+1 and writes in t+5.

Issue rules
~~~~~~~~~~~

- Priority at S0 is a snoop, then a request, then the walker. A candidate
  that a rule below holds back does not block a lower one.
- ``FILL``, ``UPDATE``, the walker and every defined snoop type except
  ``READ_ONCE`` may write. ``LOOKUP``, ``READ_ONCE`` and a snoop of unknown
  type never write. An operation issued in cycle t writes in t+5 if it
  changes a way.
- S0 issues nothing in a cycle with a write in S5, nor during the
  initialisation sweep.
- The walker issues at most one read every two cycles, only in a slot that
  no snoop or request takes, and only while the victim queue has a free entry.
- A ``FILL`` reserves one victim queue entry at issue. With no free entry it
  waits at the head of the request queue. It does not issue while a walker
  operation is in S3, because the walker's insert takes free entries in that
  cycle.
- A ``FILL`` or ``UPDATE`` that reaches S0 while ``req_hold`` is high
  reserves nothing, changes nothing and is answered ``REFUSED``.
- An ``INJECT`` is taken from the request queue in its turn and arms the
  error at once. It uses no SRAM slot and has no response.

Because the distance from issue to write is odd, a walker issuing every other
cycle fills the cycles between its reads with its own writes, and two of its
write slots never fall in consecutive cycles. A snoop that meets a write
therefore issues in the next cycle, so with no other snoop or request
competing it waits at most one cycle for the port.

Hazard rules
~~~~~~~~~~~~

- Set hazard. While an operation that may write set s is in S1 to S5, no other
  operation to set s issues. The next one issues in t+6 at the earliest and
  reads the words written in t+5. This is also why a victim queued in S3 is
  always seen by the search of any later operation to its line.
- A write changes only the ways that the operation changes. The other way of
  each written word is written exactly as read.
- A lookup or snoop that finds a double-bit error in any way of its set writes
  nothing (see `ECC handling`_).
- The victim queue search in S1 sees every entry of the bank that is live at
  that time. An entry that a snoop has marked dead is not seen.

Fill and update
~~~~~~~~~~~~~~~

A ``FILL`` of a line that is present answers ``PRESENT``, and one that matches
a live victim answers ``WB_PENDING``. In both cases nothing changes and the
reserved queue entry is returned. Otherwise the victim is the lowest-numbered
invalid way. With no invalid way it is the way named by the bank's round-robin
pointer, which then advances by one. The pointer starts at way 0 after reset.
A valid clean victim is simply overwritten. A dirty victim (O or M) takes the
reserved queue entry in S3, the response payload gets bit 6, and the
``FILLED`` response waits at the head of the bank's response queue until that
entry is freed, which happens only once the writeback has left the port or
the response of the snoop that cancelled it has left the port.

Every ``FILLED`` response, dirty victim or not, is also held at the top. In
the cycle that the top takes it from the bank, it notes every snoop to the
same bank in the table of snoops in flight, whether the bank has answered it
yet or not, and the response waits until each of those has left the port,
including one that waits at the top for a credit. A snoop answered from the
displaced line before the fill would otherwise have its data read after the
L2 control has written the new line into the way. A snoop holds its slot in
the table from the cycle it leaves the snoop port's input queue for its bank
until its response leaves. One that still waits in that queue is not noted,
and needs no waiting, because it reaches the set after the fill's write, by
the set hazard, and sees the new line.

An ``UPDATE`` writes the new state into the way that holds the line, answers
``UPDATED``, and answers ``MISS`` when the line is not present.

Walker
~~~~~~

The walker runs from ``walk_start`` until every progress bit is set. A start
clears all 256 progress bits and sets the walker's pointer to set 0. The next
set is the lowest-numbered set at or after the pointer whose bit is clear,
wrapping at 255, so the first pass reads the sets in order.

In S3 the walker decides every way of the set it read:

- A clean valid way (S or E) is invalidated.
- A dirty way (O or M) is queued and invalidated if a queue entry is free,
  and otherwise left exactly as read.
- The lowest-numbered way with a double-bit error is invalidated and
  reported on ``walk_err_``. Another way with a double-bit error is left as
  read for a later pass, so that each error is reported on its own.
- An invalid way is left as read.

Free entries are those neither allocated nor reserved by a ``FILL``. No
``FILL`` reserves an entry while the walker's read is in S3 (see `Issue
rules`_). Several entries can be filled in one cycle, in way order, the k-th
dirty way taking the k-th free entry. The set's progress bit follows the
ways as the walker writes them, and the write in S5 sets it only when every
way ends invalid. An error injected into that write therefore stays in the
set and is reported by the next walk. A set with dirty ways left over is
read again on a later pass. With ``VQ_DEPTH`` 4 a fully dirty set takes at
least two passes.

Victim path
-----------

A victim passes from the bank's queue to the top's writeback buffer and then
to the ``wb_`` port. Its queue entry stays allocated in the bank until the top
reports that its writeback was sent or cancelled, so the bank's own search
sees every victim of its own that has not left the port. The top is the one
place where a writeback is sent or cancelled.

Bank victim queue
~~~~~~~~~~~~~~~~~

- An entry holds the bank address, the way and the state (O or M), and flags
  for taken by the buffer and dead.
- ``vic_valid`` offers the oldest live entry that the buffer has not taken.
  A taken entry stays allocated until ``vic_rel_valid`` names it.
- A ``LOOKUP``, ``FILL`` or ``UPDATE`` that matches a live entry answers
  ``WB_PENDING`` and changes nothing.
- A snoop that matches a live entry is answered from the queue as in the
  interface's snoop table, with the entry's state. A ``READ_UNIQUE``,
  ``CLEAN_INVALID`` or ``MAKE_INVALID`` that matches marks the entry dead at
  the end of S2, unless it answers ``Error``. Later snoops and requests do not
  see a dead entry.
- A dead entry is never offered again and is never sent. The bank reports the
  killed entry with the snoop's result (``snprsp_entry`` and
  ``snprsp_kill``). The top frees it with a cancel notice once the last
  response of the snoops that matched it has left the port: through the
  buffer's count when the buffer holds a copy, and otherwise straight from
  the table of snoops in flight. The data banks read a snoop's data when its
  response leaves, so the way cannot be refilled before that.
- S2 marks an entry dead only if it still holds the snoop's line, because a
  release in the cycle of the search can free the entry before S2.
- ``vic_rel_valid`` frees the named entry, whether sent or cancelled. A
  ``FILLED`` response waiting on that entry then leaves.

Writeback buffer
~~~~~~~~~~~~~~~~

- The buffer holds up to 16 victims tagged with bank, queue entry, line
  address and way. It takes at most one victim per cycle, in round robin over
  the banks that offer one. A bank's ``vic_ready`` and ``rsp_ready`` are
  never high in the cycle after a take, because the bank registers the take
  and shows the same head for one more cycle, so one bank hands over at most
  one victim and one response every two cycles.
- Every snoop is compared with every entry in the cycle that it reaches the
  buffer. Each entry keeps one bit for each slot of the table of snoops in
  flight, set when that slot's snoop matches it, and an entry with any bit set
  is not sent from the next cycle on.
- A victim entering the buffer is compared with every snoop in flight,
  including one compared in the same cycle, and marked in the same way.
- A bit clears when its snoop's response leaves the port. With none left the
  entry is released for sending, or cancelled if any matching snoop was a
  ``READ_UNIQUE``, ``CLEAN_INVALID`` or ``MAKE_INVALID`` whose response was
  ``Queued`` (not ``Error``). A cancelled entry is freed and its bank is told
  with ``vic_rel_cancel`` high.
- With a credit held, the oldest entry with no bit set is sent, one per
  cycle. The entry is freed and its bank is told with ``vic_rel_cancel`` low.

Port and sent list
~~~~~~~~~~~~~~~~~~

- The credit counter is 8 after reset, falls by one with each request and
  rises by one in each cycle that ``wb_credit`` is high. A credit that would
  take it above 8 is ignored and sets ``STATUS`` bit 3.
- The sent list keeps the line address of each writeback whose credit is
  out, in the order of the sends. Credits return in order, so a returning
  credit frees the oldest item, and the list holds exactly the credits that
  are out.
- Hold. A snoop whose line matches an item of the sent list has its response
  held until the credits of every matching item have returned, and the
  responses behind it wait. The data banks order a writeback ahead of later
  reads of its line before they return its credit, so the interconnect never
  reads memory that still misses the line's data.
- Override. A bank's ``Queued`` answer is replaced by a miss (8'h00) when the
  same line was sent at the port no more than 5 cycles before the answer
  reaches the merge. In that window the bank's search may have run before the
  notice freed the entry. Only a send in the snoop's search cycle or the
  cycle after can fall in the window, so the buffer marks the snoop one cycle
  after its search, from the last item of the sent list and from the entry
  picked in the search cycle. The snoop's slot in the table of snoops in
  flight keeps the mark and counts the 5 cycles, so the override holds even
  when the credit returns first.

The override window follows from the registers. A send at the port in cycle
p reaches the bank's pin register at the end of p+1 and frees the entry at
the end of p+2, so a search in S1 at cycle p+2 or earlier can still see it.
That answer reaches the merge three cycles after S1, at p+5 or earlier. A
newer victim of the same line cannot be queued sooner than p+12: a refill can
issue at p+3 and writes at p+8, and the fill that evicts it issues at p+9 and
queues it in S3. Its answer reaches the merge at p+16 or later. Any window
from 5 to 15 cycles is therefore correct, and the RTL takes 5. An address
match over the whole life of a sent item is not correct, because it would
turn the newer victim's true dirty hit into a miss while the old credit is
out.

A snoop whose line was sent and whose bank answers from the tags (the line
was refilled after its entry was freed) is held but not overridden.

ECC handling
------------

- A single-bit error is corrected in S2 and the corrected entry is used. A
  request response sets payload bit 7 when any way of the set was corrected.
  A corrected way that the operation does not change is written back as read.
- A ``LOOKUP``, ``FILL`` or ``UPDATE`` that finds a double-bit error in any
  way of its set answers ``ECC_ERROR``, and a snoop answers ``Error`` alone.
  Either changes nothing, even when its line is queued.
- The walker invalidates a way with a double-bit error, because its address
  is lost, and reports the set and way on ``walk_err_``. The sequencer sets
  ``STATUS`` bit 2, counts the error (saturating at 255) and keeps the bank,
  set and way of the first error after the last clear. The flush still
  completes.
- ``INJECT`` inverts the given bits in the next word that the bank writes.
  When one write covers several SRAMs, the word of the lowest-numbered SRAM
  written takes the error. The bits are numbered 0 to 63 in the SRAM word,
  so an injected error can fall in an entry or in its check bits.

Reset and initialisation
------------------------

Reset is synchronous and active low. Let cycle R be the cycle at whose end
the clock edge first samples ``rst_n`` low.

- A transfer that completes in cycle R is dropped without a response, and so
  is all work in flight. Every valid and every ready at the ports is low from
  cycle R+1. The registers that drive them therefore take the ``rst_n`` pin
  itself, through a buffered wire from the west edge, and not the top's
  registered copy, which is low only from R+1.
- The top registers ``rst_n`` at the west edge. Each unit of the top takes a
  copy of its own, registered once more from that register, so that no single
  reset net crosses the spine. The units therefore enter reset in cycle R+2,
  while the ports are already closed from R+1.
- The top sends a registered reset to each bank, which registers it again,
  and holds its own reset until the banks' reset has taken effect. A reset
  pulse of one cycle therefore resets both levels.
- Reset clears the victim queues, the writeback buffer, the sent list, the
  table of snoops in flight, the progress bits and the armed injection, and
  sets the credit counter to 8.
- After its reset ends, each bank writes the all-zero word to every set, one
  set per cycle (256 cycles), and then raises ``walk_init_done``.
- The ports open when every bank has raised ``walk_init_done`` since this
  reset. ``STATUS`` bit 4 then reads 1, and a transfer in the first cycle that
  ready is high is served as usual.

From the release of ``rst_n`` to ready high is 262 cycles, which every
bench run checks after each reset: three register stages to the bank, the
256-cycle sweep, and the done flag's return through the top's registers.
The four-state reset check (``make check-reset-x``) reads the same 262
cycles on commit c453303.

Flush
-----

Start
~~~~~

A ``CFG_WRITE`` of ``CTRL`` with bit 0 set starts a flush of the banks in
bits [15:8] and is answered ``CFG_OK`` at once. While busy is 1, such a write
answers ``BUSY`` and changes nothing. Busy reads 1 from the start write on, so
a ``STATUS`` read behind the start packet sees it. In the cycle after the
start packet acts, the sequencer raises ``req_hold`` to every selected bank.
Every ``FILL`` or ``UPDATE`` that issues from then on is refused, so none can
add a line to a set already walked. A ``FILL`` that issued earlier writes
before the walker reads its set, by the set hazard.

The sequencer pulses ``walk_start`` to a selected bank only once the bank's
responses to the tag requests that it took up to the start have left the
port, so that the L2 control has the ``FILLED`` or ``UPDATED`` of every line
that those requests wrote before the walker can queue the line. At the start the sequencer takes, for each
selected bank, the count of responses that the request distribution holds as
owed by that bank in the cycle after the start packet acts: requests taken
up to and including the start packet's cycle, less responses that the
response merge has moved from the bank's landing register to a channel's
output register up to that cycle. It then counts the number down as the
merge moves that bank's responses out. A bank's responses pass through its
one landing register in the order in which it took its requests, on both
channels, so the count reaches 0 exactly when the last of those responses
is in an output register, and ``walk_start`` goes to the bank in the cycle
in which that response is valid at the port. A bank
that owes nothing is started in the cycle after the start packet acts, as
the clean sweep figures assume. A response held for a victim's credit, for
snoops or behind the bank's other responses delays the walk of its bank by
as long.

A start clears complete. The error fields and the credit overflow flag stay
until they are written with 1.

Walk
~~~~

In an idle bank the walker reads a set every two cycles and writes it five
cycles after issuing the read, so reads and writes alternate and one set is
done every two cycles. Lookups and snoops are served as usual and take
precedence. Victims flow to the buffer and the port as described above.

Completion and status
~~~~~~~~~~~~~~~~~~~~~

A bank's ``walk_done`` is high when every progress bit is set and its victim
queue holds no entry, allocated or reserved. Since an entry lives until its
writeback is sent or cancelled, the flag covers victims on their way to the
top. The sequencer counts a bank's flag only after it has seen it low since
the start, so the flags of a previous flush are not taken for this one.

The flush is complete when, for two cycles together, every selected bank's
counted flag is high, the writeback buffer is empty and 8 credits are held.
Complete then reads 1, busy reads 0 and ``req_hold`` falls. With an empty mask
only the buffer and credit conditions apply. Victims of banks outside the mask
also pass through the buffer, so they can delay completion.

Latencies and throughput
------------------------

Snoop path
~~~~~~~~~~

The farthest banks are ``u_bank0`` and ``u_bank4``, about 440 um from the east
edge. Latency is counted from the cycle that the snoop is accepted at the port
to the cycle that its response is valid there.

=====  =================  ======================================================
cycle  place              work
=====  =================  ======================================================
0      east edge          port register
1      spine              bank decode and broadcast, registered at the bank's
                          pins, with the table slot and response queue slot,
                          while the buffer compares the snoop with its entries
2      bank               S0 issue, or one cycle's wait for a walker write
3      bank               S1 read, victim queue search
4      bank               S2 check, result registered at the bank's output
5      spine              return wire, registered at the east end
6      spine, east end    merge with the buffer's hold and override, response
                          queue, output register
7      east edge          response valid at the port
=====  =================  ======================================================

That is 7 cycles, or 8 when the snoop meets a walker write, against the limit
of 9. A snoop to a set with a pending write waits for it by the set hazard, up
to five cycles more, and a snoop that matches the sent list waits for a
credit. Both are contention on the line and are outside the limit.

Credit to request
~~~~~~~~~~~~~~~~~

=====  ============  ===============================================================
cycle  place         work
=====  ============  ===============================================================
N      north edge    credit high at the port, registered at the end of N
N+1    spine         credit check and 16:1 address mux on the oldest-entry
                     pick registered at the end of N, request registered
N+2    north edge    request valid at the port
N+16   north edge    credit returned by the data banks 14 cycles after the request
=====  ============  ===============================================================

A credit that arrives in N gives a request in N+2, against the limit of 2.
The age matrix covers the 16 entries and picks among those that are valid,
have no snoop bit set and are not cancelled. The pick is registered from the
next state of those bits, so the entry named in N+1 is exactly the oldest
eligible one in N+1. A snoop that holds or cancels the oldest entry in N takes
it out of that pick, and a snoop's departure in N that frees it puts it back.
The snoop table's departure and cancel and the buffer's own ``search_valid``
arrive late in the cycle, so the buffer forms four picks from early terms and
those three signals select one. A send in the same cycle as a snoop's compare
is handled by the override.

Credit loop
~~~~~~~~~~~

With the data banks returning each credit 14 cycles after its request, one
credit goes round in 2 + 14 = 16 cycles. Eight credits then carry eight lines
every 16 cycles, one line every two cycles. With a return of L cycles the
rate is 8 / (L + 2) lines a cycle, and for L of 14 and more the loop is the
only throughput limit of a flush at every depth from 4 to 12, as long as the
dirty lines are spread over the banks (see `Victim queue depth`_). A faster
return raises the rate up to one line a cycle, the limit of the one-cycle
issue, which depth 12 reaches at L = 6. At depth 4 a flush with L = 6 takes
1.05 cycles per line.

Clean sweep
~~~~~~~~~~~

A sweep with no dirty line and no other traffic reads 256 sets at one every
two cycles, 512 cycles in each bank at once. The start packet takes about
four cycles to reach the walker (port register, distribution, sequencer and
bank pin), and the last write, progress bit and done flag take about six
more to reach the sequencer. The sweep is therefore about 520 cycles from the
start packet to the last bank done, against the goal of 544. The bench
measures 526.

Figures
~~~~~~~

The bench prints these figures, and the goals hold them as below. The
measured column is the bench's on commit 63e3945, with 12 victim entries.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - planned
     - measured
     - taken from
   * - ``flush_cycles_per_line``
     - at most 2.0
     - 2.0
     - 2.000
     - the writebacks of a sustained flush in the workload run
   * - ``clean_sweep_cycles``
     - at most 544
     - about 520
     - 526
     - start packet to last bank done, largest over all runs
   * - ``snoop_latency_cycles``
     - at most 9
     - 7, or 8 with a walker write
     - 8
     - uncontended snoops to ``u_bank0`` or ``u_bank4``, largest over all runs
   * - ``credit_to_request_cycles``
     - at most 2
     - 2
     - 2
     - largest over all runs

Main sizes and margins
----------------------

Victim queue depth
~~~~~~~~~~~~~~~~~~

An entry is held from its insertion until the top frees it after the send, so
a bank has at most ``VQ_DEPTH`` victims outstanding. To reach one line every
two cycles the buffer must never run dry, and the eight banks must supply one
victim every 16 cycles each.

- Capacity. Eight banks at depth 4 hold 32 entries. That covers the 16-entry
  buffer, one victim on offer from each bank (8 more) and the entries freed
  but not yet refilled, with room to spare. At depth 12 the banks hold 96.
- Rate. A freed entry is refilled and back in the buffer about 13 cycles
  after the send that freed it. The notice frees the entry at the end of the
  third cycle after the send. A walker held back by a full queue issues its
  next read in the cycle after, and that read's S3 queues a new victim 3
  cycles later. From the queue to a valid buffer entry takes 5 more, since
  the bank registers its offer, the top registers the offer before it grants
  it, ``vic_ready`` leaves a register, and the buffer's intake registers the
  victim once more. One bank can therefore supply up to ``VQ_DEPTH`` / 13
  lines a cycle and at most one every two cycles, which is 0.31 at depth 4
  and 0.5 from depth 7 up, against the 1/16 each that eight banks need. The
  bench measured 2.000 cycles per line at depths 4, 8 and 12.
- Fully dirty sets. From depth 8 up one read can queue all eight ways of a
  set when the queue is empty. At depth 4 half of them wait for the next
  pass, while the walker goes on with other sets.

The rate holds across the accepted range whenever the dirty lines are spread
over the banks, as consecutive lines are. With every dirty line in one bank,
that bank's victim path sets the rate, at about 2.1 cycles per line at depth
12 and about 4.1 at depth 4. The sign-off bench runs at the RTL's depth of
12, and ``make bench-depths`` runs the same workload at 4 and 8.

Writeback buffer and sent list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is in at most one entry, so the 12 snoops in flight can hold at most 12
entries. A full buffer of 16 still has at least 4 entries eligible to send,
and the credit loop does not stall behind snoops. An item of the sent list
lives until its credit returns, so the list holds exactly the credits that
are out. Eight places, one per credit, are enough for any credit return time,
and a send never waits for a place. The override window is kept with the
snoop, not with the item, so a fast credit does not shorten it.

Snoops in flight
~~~~~~~~~~~~~~~~

A snoop takes its table slot when it issues in cycle 1 and gives it up when
its response is registered at the end of cycle 6, so a slot is busy for 5
cycles, or 6 with a walker write. The registered ``snp_ready`` counts the
snoops in the port's two-entry input queue, and the one that its own high
value may still admit, as if they held slots. At one snoop a cycle that is 7
of the 12 slots, which leaves 5 for short waits at a bank. A longer wait (a
set hazard or a held response) fills the table and ``snp_ready`` falls.

Snoop broadcast
~~~~~~~~~~~~~~~

Cycle 1 carries the snoop from the east-edge port register to the pin
registers of ``u_bank0`` and ``u_bank4``, about 440 um of repeated wire on
M6 and M7 after a 3-bit decode, estimated at about 400 ps at SS.

==================================================  ==========
item                                                ps
==================================================  ==========
period                                              941
setup uncertainty                                   -30
skew limit, launch east quarter, capture far bank   -100
flop clock to output and setup, LVT at SS           -110
available                                           701
wire and decode (estimate)                          400
margin                                              about 300
==================================================  ==========

The return wire in cycle 5 has the same length and no decode.

Credit path
~~~~~~~~~~~

The oldest eligible entry is picked a cycle ahead and registered
(``oldest_q``), so cycle N+1 holds only the credit check (2 gate levels), the
one-hot 16:1 mux of 41 bits on the registered pick (5) and the valid and
register enables (2). At 35 to 40 ps a level with its wire that is 315 to
360 ps. The credit register and the request register sit beside the buffer in
the same clock quarter, so about 770 ps are available after uncertainty, flop
overhead and local skew, which leaves about 400 ps. The request then has
487 ps of the cycle (941 - 424 - 30) to cross about 120 um to the north pins.

The long path of the buffer is now the pick itself. It is formed from the
next state of the entries, and the snoop table's depart and cancel signals
arrive about 440 ps into the cycle. The buffer therefore forms four picks
from early terms, and those late signals and ``search_valid`` select one
(see `Credit to request`_). In the flow's final report of run
``l2f_top_route_4`` this path read -16.6 ps at SS, from
``u_snoop_dist/flight_bank[13]`` to ``u_wb_buffer/oldest_q[10]``. Every path
out of the pick registers had more than 170 ps to spare, so the top's clock
stage now delays their clock by about 30 ps at SS.

Reset to ready
~~~~~~~~~~~~~~

The interface requires every ready low in the cycle after the first reset
cycle, so the registers that drive the port readies and valids take the
``rst_n`` pin itself (``port_rst_n``). The west-edge pin must then reach the
east-edge ``snp_ready`` register in what is left of one cycle after the input
budget, 941 - 376 - 30 = 535 ps less setup and skew, for about 470 um. That
wire takes about 370 to 430 ps at the broadcast's rate of wire delay. A ready
made from the pin without a register would have 64 ps (941 - 376 - 471 - 30),
so every ready stays registered. The units of the top count their reset from
registered copies of the pin, which have a whole cycle for the same
distance.

Clocking
--------

``clk`` is the only clock. It enters at the southwest corner, beside the
cluster clock controller. A root buffer in the corner drives a trunk on M6 and
M7 with a non-default rule to the centre of the spine. From there a balanced
H-tree in the spine reaches four taps, one at the centre of each bank column.
Each tap drives the clock pins of the north and the south bank beside it and
the top's registers in its quarter. Every bank pin is then the same wire
length from the port, so the banks beside the port get their added delay by
construction. The top's registers on each tap get a local tree matched to the
banks' insertion.

.. list-table::
   :header-rows: 1

   * - part
     - estimate at SS
   * - root buffer in the corner
     - about 40 ps
   * - trunk and H-tree to the farthest tap, about 530 um
     - about 220 ps
   * - tap driver and stub to the bank pin
     - about 60 ps
   * - bank tree with its clock gates
     - 150 to 200 ps
   * - sum, with the 5% late derate
     - about 546 ps

The insertion limit is 595 ps from the port to any flop or SRAM clock pin,
which leaves about 49 ps. The skew limit is 100 ps across the whole block. The
spread of the bank trees (about 50 ps) takes half of it.

Inside a bank the SRAM clock pins hang on the register tree, not on a
separate macro tree. The S0-to-SRAM and SRAM-to-S1 paths then launch and
capture within one bank tree. The bank-to-top paths still cross branches, and
fast-corner hold on them is expected to take most of the hold buffers.

Every bank gates the clocks of its register groups through ``l2f_clock_gate``,
whose test enable is ``scan_en``. Scan shift runs at 10 ns on the same
``clk``.

SRAM clock gates
----------------

From release 1.2 each SRAM takes its clock through a clock gate of its own.
The kit's SRAM model charges 1.345 pJ on every clock edge, whether ``ce_in``
is high or not, so an SRAM clocked in every cycle costs about 2.86 mW at
1.0625 GHz, and the four SRAMs of a bank about 11.4 mW of its 23.4 mW. On the
bench's workload ``ce_in`` is high in 28% of the cycles for SRAM 0, which
takes most fill writes, and in 21% for the others.

The gate (``ICGx5``) takes the place of the ``BUFx8`` that the bank's clock
preparation puts above each SRAM's clock pin as a sink of the register tree.
It sits on the same input net, so its delay replaces the buffer's instead of
adding to it. The SRAM clock pins then arrive 8 to 13 ps later at SS and 4 to
8 ps later at FF. A gate in series with the buffer would add its whole delay,
and ``ICGx1`` alone on this load gives 159 ps and a slew of 325 ps at SS.

The gate's enable is not ``ce_in``. That signal ends the issue path (hazard
compares over four stages, priority and the victim queue's space), and the
gate needs its enable a gate delay plus its own setup before the SRAM does.
The enable is an early superset of ``ce_in`` built from registers:

.. code-block:: none

   sram_clock_enable[m] = s5_write[m]
                        | ~init_active & ~(|s5_write)
                          & (snoop_valid | request_valid | walk_valid & vq_free_any)

``snoop_valid`` and ``request_valid`` are the input queues' head valid bits,
before hazards and priority, ``walk_valid`` is an AND of five walker
registers, and ``vq_free_any`` an OR of the victim queue's entry registers.
The walker waits for victim queue space through most of a flush, and without
``vq_free_any`` the enable was open in 62% of the cycles. With it the enable
is open in 22.8%, against 22.7% for ``ce_in``. An assertion in
``l2f_tag_sram`` requires the enable in every cycle in which ``ce_in`` is
high. ``ce_in`` itself is unchanged and stays low in shift, and the gate's
test enable is ``scan_en``.

Scan
----

The design is full scan. Flops are replaced by ``SDFH`` cells after synthesis
and stitched by location. Each bank has one chain, which ends at the top in
the two top flops nearest its ``scan_out`` port, and the top has two more,
one for each half of the spine. Chains 0 to 7 run through ``u_bank0`` to
``u_bank7`` and chains 8 and 9 through the top, on ``scan_in[9:0]`` and
``scan_out[9:0]``. ``scan_en`` is held at 0 in ``func`` by case analysis.
In ``shift`` it is an input like the others, with 2.0 ns outside the block,
so its paths to every scan enable, clock gate test enable and SRAM wrapper
are timed at SS and FF. The SRAM wrappers hold chip enable low in shift, so scan
shift leaves the tags as they were.

Power
-----

The static IR limit is 3% of the supply on each rail. Because a bank's drop
adds to the top's, it is shared out as 2.0% for the top and 1.0% for a bank,
12.6 mV and 6.3 mV at the SS supply of 0.63 V. Each SRAM is taken at 2.0 mW,
which is 3.2 mA at 0.63 V, 12.7 mA for the four SRAMs of a bank and 64 mW for
the 32 of the block. The grid from a bank's supply pins to its SRAM stripes
must therefore stay below about 0.5 ohm for the SRAM current alone. The logic
current comes from the workload run's activity. The bank's sign-off of run
``l2f_bank_route_4`` read 23.4 mW at SS on that run, its four SRAMs at
2.0 mW each included.

The grids by level are:

- bank: M1 and M2 rails, and M5 straps that cross the SRAMs' M4 supply
  stripes. The M5 straps are the bank's supply pins.
- top: M5 straps in the spine and channels, M6 straps across the die that
  join the banks' M5 pins, M7 straps, and an M8 and M9 mesh.

The top is fed at supply pins on its M9 straps, every 43.2 um along each
strap, under the assumption about the chip's supply mesh that the integration
notes state. An M9 strap ends at the outermost M8 strap of its net, so in the
floorplan of ``l2f_top_place_8`` the ``VDD`` straps carry four pins each (344)
and the ``VSS`` straps five (435). The sign-off drop analysis draws a hard block's current from the
middle of each of its supply pins, so the top lays an M6 pair and an M8 pair
along the middle line of each bank row, where that current enters its grid.
M7 and M9 straps stand every 5.4 um, and the M8 straps at a twelfth of the
row pitch, so that one pair falls on the middle line of both rows. A trial on
the floorplan with the banks' power alone dropped 0.32% on ``VDD`` and 1.18% on
``VSS``, where straps every 21.6 um and no middle-line pairs had dropped 4.2%
on the routed top.

Floorplan
---------

The outline is a 2:1 rectangle with two rows of four banks on either side of
the spine. It was fixed at RTL freeze from the placed bank. When the victim
queue went to 12 entries the bank grew by two row pairs within the same die,
and the spine gave up the height. The derivation is in the partition budgets
note and the floorplan note.

.. list-table::
   :header-rows: 1

   * - item
     - plan estimate
     - at 12 victim entries
   * - bank cells and SRAMs, at synthesis
     - about 2,700 um2 of cells and 2,809 um2 of SRAM
     - 2,316 um2 of cells (17,531) and 2,809 um2 of SRAM
   * - bank outline
     - about 107 x 97 um
     - 107.136 x 97.2 um, about 53.8% of its 9,977 um2 core
   * - channels between banks
     - 10 um, at most 12
     - 9.936 um
   * - spine
     - about 30 um high, full width
     - 30.24 um high, full width
   * - die
     - about 468 x 234 um
     - 468.72 x 234.36 um, 4 x 107.136 + 3 x 9.936 + edge strips wide and
       2 x 97.2 + 30.24 + edge strips high

The south banks are placed R0 and the north banks MX, so every bank's pin edge
faces the spine. Inside a bank the four SRAMs stand in two pairs along the
edge away from the spine, flush with the west and east core edges. In each
pair the west SRAM is mirrored, so that both pin edges face one shared pin
channel of about 12 um. Each SRAM's 139 signals leave on M4 into that channel
and run along it on M3 and M5. The pipeline sits between the SRAM row and the
pin edge, and the walker and victim queue beside the pins. A bank's 229 pins
are on M5 along its spine-facing edge, with ``clk`` at its centre.

Request and writeback pins are on M7 on the north edge over ``u_bank5`` and
``u_bank6``, and run straight down over the north banks to the logic at the
centre of the spine. Snoop pins are on M4 on the east edge within the spine,
beside the snoop logic, and with them the scan pins of the chains through the
four banks of the two east columns. ``rst_n``, the other scan pins and
``scan_en`` are on M4 on the west edge within the spine. The east and west
pins use M4 rather than M6, because the M6 power straps cross the die.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare gates, so that a late logic fix can be
made in the metal layers alone. They are added to the database just before
global placement, so they are neither in the RTL nor in the synthesized cell
count. Each cluster holds ten cells in the flavour of the design's scan flop,
which is LVT:

- one ``TIELOx1`` that drives every input of the cluster
- two ``NAND2x1``, one ``NOR2x1``, two ``INVx1`` and one ``BUFx2``
- one ``AO22x1``, which makes a 2:1 mux with one of the inverters on the
  select, because ASAP7 has no mux cell
- two ``SDFHx1`` scan flops

Every input is tied low, the flops' clock, scan enable and scan input
included, and every output is left open. The spare flops are therefore no
sinks of the clock tree, and they stay out of the scan chains.

We add one cluster for every 1,000 logic cells of the level (a share of 1%,
set by ``SPARE_SHARE``). That came to 18 clusters (180 cells, 23.9 um2) in the
bank of ``l2f_bank_route_4`` and 25 clusters (250 cells, 33.2 um2) in the top
of ``l2f_top_place_8``. In the bank the clusters share out the rows that
remain once the SRAMs, their halos and the pin channels are taken away, so
that most of them sit in the logic above the SRAM row. In the top they stand
only on rows with a bank on both sides, which are the spine and the channels
between banks, and never in the edge strips. The row area is cut into equal
parts with one cluster at the middle of each, so a narrow channel gets no more
clusters than its area. The cells stand on legal sites, fixed and marked do
not touch, and placement places the logic around them.

The cells are named ``spare_<cluster>_<kind>`` (``spare_03_nand2_0``), and
each cluster's tie net is ``spare_<cluster>_low``. The flow writes every spare
with its master and place to ``spare_cells.txt`` among the level's reports. A
metal-only change takes cells from the cluster nearest the logic that it
mends. It clears their do-not-touch flag, moves their inputs from the tie net
to the new nets, connects their outputs and routes the changed nets again.
The base layers stay as they were.

Timing plan
-----------

The targets are at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
Setup uncertainty is 30 ps and hold uncertainty 10 ps. The SRAM Liberty is
typical only (218 ps clock to output, 50 ps setup and hold), so timing takes
it with a 10% derate, and SRAM paths are estimates until a corner model
exists.

LVT is the main flavour and holds the flops and the clock tree. SLVT goes only
on paths that need it, up to 25% of cells, and RVT where a path has slack. At
SS a gate with its wire costs about 35 to 40 ps, so a stage has room for about
20 levels. The long paths are:

- S1, from the SRAM output (about 240 ps with derate) through the syndrome
  trees (15-input XOR, four levels)
- S2, correction into the eight 23-bit tag compares and the hit-way select
- the walker's 256-bit next-set search
- the victim queue's insertion of several entries in one cycle
- the writeback buffer's registered pick and one-cycle issue (see `Credit
  path`_)
- the ``rst_n`` pin to the east-edge port registers (see `Reset to
  ready`_)

The bank's port budgets are derived from flat timing and kept in the bank
flow. The bank budgets note gives them. Hold is expected to dominate the
buffer area, from the bank-to-top paths on different clock branches and from
scan, and must stay under 10% of cell area.

Verification
------------

The coherence protocol of the flush is model-checked in Murphi before the RTL
of the tag pipeline, victim queue and writeback buffer is written. One model
covers the messages (snoops, writebacks, credits, queued victims). The other
follows the bank pipeline and the snoop path cycle by cycle with the issue
and hazard rules above. The protocol models note says what each model leaves
out, and every counterexample becomes a bench test.

The reference model and the self-checking bench follow the stand-alone method
of "Problems of functional verification of Elbrus microprocessor L2-cache",
sections 2 (structure of the test system) and 3 (memory subsystem model). A
model of the rest of the memory system issues other agents' snoops and checks
the combined memory state, and the bench races those snoops against the walk.
The workload run measures the flush throughput and gives the activity for
power.

Status
------

RTL freeze was declared at commit cf83033, with the bank outline of
107.136 x 92.88 um and the die outline of 468.72 x 234.36 um. The RTL then
changed for three reasons: the victim queue at 12 entries for size, the
writeback buffer's pick registered from the next state and later formed four
ways for the credit path's timing, and the constant response bits for the
``rtl`` check. A further edit of the response merge changed only how its
registers are written, which Icarus needs.
The bank outline then became 107.136 x 97.2 um, inside the same die, which
the locked limits hold as a goal. A later RTL change needs a reason from a
report, a review finding or a failing test, and each run record names the RTL
commit that it used.
