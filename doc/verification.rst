Mikeno-L2F verification
=======================

The bench (``tb/l2f_tb.sv``) drives the top's ports as the interface
specification describes. It checks every response, snoop answer and
writeback against the reference model and against a model of the rest of the
memory system. Its nine runs are listed in ``designs/l2f_top.json``, and the
bank's sign-off runs the same bench with the bank as ``dut.u_bank0``.

The ``credit`` run loads the writeback buffer with twelve victims in a known
order while no credit is held. Credits then return back to back and one at a
time, with snoops accepted 0 to 4 cycles before a credit that hold or cancel
the oldest entry, alone or three at once, and with a train of held snoops that
releases the oldest entry while a credit is in hand. Every writeback must be
the oldest entry that no snoop can be holding, no line may leave after an
ownership snoop has taken it, and every credit that finds an entry waiting
must give its request exactly 2 cycles later. The ``races`` run fills the
victim queue of bank 6 to all 12 entries behind a full buffer and cancels
waiting victims, so that the queue's age order and its offer of a cancelled
entry show at the ports.

These cases raised the top's simulation time in the bench check from 8.7 to
10.8 s, and its mutants check took 997 s against 743 s before, with other
runs loading the machine both times. With the settled points of the next
section, the nine runs took 10.5 s in the top's bench check on commit
553dd1b, and its mutants check 1,326 s.

Settled points
--------------

Where the interface specification once left a timing or a payload open, it
now gives an exact rule, and the bench checks the rule at the ports. The
table names the section of "Mikeno-L2F interface" that holds each rule.

.. list-table::
   :header-rows: 1

   * - point
     - rule
     - section
     - runs
   * - victim seen by a request after its writeback or cancel
     - not from the cycle in which the writeback request or the cancelling
       snoop's response is valid
     - Where requests meet
     - ``races``, ``random``
   * - victim held by a snoop
     - oldest first, and sent from the cycle after the last holding response
     - Writeback port
     - ``credit``
   * - buffer entry field
     - the lowest entry free at intake
     - Writeback port
     - ``credit``
   * - payload of each status
     - bits [7:0] by status, and 0 for ``REFUSED``, ``BAD_REQUEST``, ``BUSY``
       and writes
     - Response packet
     - ``races``, ``ecc``, ``random``
   * - corrected single-bit error
     - not written back, so bit 7 stays until its way is written
     - Response packet
     - ``ecc``
   * - fill way
     - lowest invalid way, else the bank's victim pointer, which only such a
       fill moves
     - Response packet
     - ``random``, ``reset``
   * - response order on a channel
     - each bank in request order, ``BAD_REQUEST`` after every earlier response
     - Response packet
     - ``random``, ``races``
   * - fields given as 0, the state of a ``LOOKUP``
     - not read; the bench fills them with noise
     - Request packet
     - every run
   * - registers outside their access
     - ``CTRL`` and ``INJECT`` read 0; writes of ``LEVELS``, and of ``CTRL``
       without start, change nothing
     - Configuration registers
     - ``clean_sweep``
   * - register read cycle
     - two cycles before the response, with credits held and credit overflow
       to the cycle
     - Configuration registers
     - ``random``, ``credit``
   * - error place when banks report together
     - the lowest-numbered bank
     - Configuration registers
     - ``ecc``
   * - banks done in ``LEVELS``
     - 0 from reset until the bank's first walk ends
     - Configuration registers
     - ``reset``, ``clean_sweep``
   * - both channels to one bank
     - channel 0 first after reset, then in turn
     - Where requests meet
     - ``reset``
   * - ready after reset
     - 262 cycles after ``rst_n`` is first sampled high
     - Where requests meet
     - every run, ``reset``
   * - latencies
     - credit to request 2 cycles; uncontended snoop 7, or 8 during a walk
     - Writeback port, Snoop packet and response
     - ``credit``, ``snoop_latency``

We saw each of these checks stop its run in a scratch copy of the RTL with
one fault of its kind, kept nowhere. The bench from before these checks
passed most of those copies, among them a writeback buffer that releases a
held victim one cycle late, which stops the ``credit`` run now. That run also
releases each entry of a full buffer with a credit in hand, from each slot of
the snoop table, which catches top mutant 18 (see Mutants below).

Four points stay ranges, because the cycle that decides them does not show
at the ports: the cycle in which the buffer compares a snoop that waits for
its bank (the bench allows a writeback of the snoop's line up to the third
cycle after acceptance), the ``LEVELS`` count of buffer entries, the write
that takes an armed injection (the bench waits 10 cycles after arming), and
the time to a ``FILLED`` (the bench waits up to 1,000 cycles).

Pick check
----------

The sign-off bench may not reach inside the design, so the writeback
buffer's registered pick is checked in a build of its own.
``tb/pick_check.sh WORK`` binds ``tb/l2f_wb_pick_check.sv`` into
``u_wb_buffer`` and runs every top-level run. In each cycle the checker
compares ``oldest_q`` with the oldest entry that is valid, has no snoop
counted and is not cancelled, worked out from ``entry_valid``,
``entry_snoops``, ``entry_cancel`` and ``age_q``. Its build takes 10 to 20
minutes on the shared machine, so it is run by hand after a change to the
buffer and is not part of CI.

All nine runs passed the check on commit 553dd1b, with these counts of
cycles in which the pick passed over an older entry that a snoop held or had
cancelled:

.. list-table::
   :header-rows: 1

   * - run
     - cycles compared
     - past a held entry
     - past a cancelled entry
   * - ``test=workload``
     - 13,630
     - 0
     - 0
   * - ``test=clean_sweep``
     - 4,209
     - 0
     - 0
   * - ``test=snoop_latency``
     - 2,927
     - 0
     - 0
   * - ``test=credit``
     - 28,615
     - 181
     - 5
   * - ``test=random seed=1``
     - 17,548
     - 25
     - 3
   * - ``test=random seed=2``
     - 18,097
     - 11
     - 0
   * - ``test=ecc``
     - 9,322
     - 0
     - 0
   * - ``test=reset``
     - 5,551
     - 0
     - 0
   * - ``test=races``
     - 18,727
     - 506
     - 0

We saw the check fire in two throwaway builds that are not kept. One forced
``oldest_q`` to the second-oldest entry for one cycle of the ``credit`` run
and stopped at
``PICK MISMATCH cycle 12606: oldest_q 0002, oldest eligible 0001``.
The other copied top mutant 18 into the buffer and stopped the ``credit``,
``races`` and ``random`` runs, for example at
``PICK MISMATCH cycle 15399: oldest_q 0020, oldest eligible 0008``.

Victim queue depth
------------------

``make bench-depths`` runs the workload at ``VQ_DEPTH`` 4 and 8. We also ran
the ``clean_sweep``, ``snoop_latency`` and ``credit`` runs by hand on the
same copies of the RTL. The figures do not move with the depth:

.. list-table::
   :header-rows: 1

   * - ``VQ_DEPTH``
     - flush cycles per line
     - clean sweep cycles
     - snoop latency
     - credit to request
   * - 4
     - 2.000
     - 526
     - 8
     - 2
   * - 8
     - 2.000
     - 526
     - 8
     - 2
   * - 12
     - 2.000
     - 526
     - 8
     - 2

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - top
     - 29 of 30
     - 19 of 20
     - 19, 90
   * - bank
     - 26 of 30
     - 17 of 20
     - 8, 17, 24, 27, 90, 101, 108

No run at the ports can tell the survivors from the design:

- Top 19 and bank 8, 17, 24 and 27 matter only for a victim queue entry
  above 3 that a FILL reserves (the release compare of entry 4, bit 3 of the
  entry kept with a response, and entries 7, 9 and 10 as the free entry). A
  FILL reserves the lowest free entry when it issues. Outside a flush an
  entry is held only by a FILL whose response the bank still owes, and the
  top sends a bank a request only while it owes fewer than four responses.
  During a flush of the bank every FILL is refused and reserves nothing, so
  a FILL always finds one of entries 0 to 3 free.
- Top 90 and bank 101 take reset off the clock gate of one group of 16
  progress bits. Reset still clears the other fifteen groups, so the walk
  reads as not done until a start, which clears every group through the
  same gate.
- Bank 90 marks a set walked after a pass that cleared one double-bit error
  while another remains. Two such errors never meet in one read. After the
  first, the set takes no write but the walker's, which clears the error
  that it found. A write changes at least one of the two ways in the word
  that it writes, and a changed way is written without error, so the two
  bits that an injection flips can make at most one of them a double error.
- Bank 108 gives ``vic_state`` the wrong entry's state, and the top leaves
  ``vic_state`` open.

Top 18 keeps buffer entry 14 out of the pick for one cycle more after the
response of its last snoop, when that snoop held slot 5 of the snoop table.
The interface now gives the cycle of that release, and the ``credit`` run
catches it. The scores come from runs with coverage and mutants at both
levels on commit 553dd1b.

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bit 5, writeback sent. The frozen bench and
model stay as they are, and ``eco/wb_sent`` holds patches of both, written
from the interface specification ("Configuration registers"), which
``make eco-sources`` applies to a copy beside the patched RTL. The patched
model predicts bit 5 cycle by cycle: it keeps the last cycles with
``wb_valid`` high and the clear cycles, each clear at two cycles before the
write's ``CFG_OK``, and every ``STATUS`` read in every run checks bit 5
against it. The patched bench's random traffic also clears bit 5 with half of
its ``STATUS`` writes. Two runs are added to the nine, and
``designs/l2f_top_wb_sent.json`` lists the eleven.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``wb_sent``
     - read in the first ready cycle after power-up (0); a clear with no
       writeback near it; set by a writeback and held over eight reads; a
       writeback in C-1, C, C+1, C and C+1, and C-1 and C+1, where C is the
       clear cycle; the clear held in channel 0's queue behind a lookup of a
       busy bank (four ``FILLED`` responses owed), with writebacks in C-1 and
       C+1 and none in C; a ``CTRL`` start, a refused start and a flush's
       completion with the bit set and with it clear
   * - ``wb_sent_reset``
     - reads in the first ready cycle after power-up, after a one-cycle reset
       with the bit set, and after a reset in mid-flush taken after 40
       writebacks; set again by a writeback after a reset

The configuration ``l2f_top_wb_sent`` runs the eleven runs on the patched RTL
with 100% line and branch coverage, and the four bench figures are release
1.0's (flush 2.000 cycles per line, clean sweep 526, snoop latency 8, credit
to request 2). Both new runs fail on the release 1.0 RTL (bit 5 reads 0 where
1 is expected), and we saw them fail on five wrong RTLs in scratch copies,
kept nowhere: a clear at acceptance, a clear that wins over a writeback in C,
a ``CTRL`` start that clears, a clear one cycle late, and a bit that reset
leaves set.

Release 1.2
-----------

Release 1.2 changes no port, so the bench, the reference model and the
release 1.1 patches are used as they are, and ``l2f_bank_sram_cg`` and
``l2f_top_sram_cg`` run release 1.1's runs on the RTL with ``eco/sram_cg``
applied. The new check is an assertion in ``l2f_tag_sram``: at every rising
clock edge at which the SRAM's ``ce_in`` is high, its clock gate's enable
must be high. Verilator runs it in every bench run of sign-off without
``--assert``, and a failure stops the run. The planted fault
``sram_cg_missed_enable`` leaves the walker's term out of the enable, and
the bench stops at the first walker read (2,355 ns into the workload); it is
a fault of ``l2f_bank_sram_cg`` that must fail ``bench``. The Icarus reset
check on the patched RTL also fails on a fired assertion. ``make
sram-cg-duty`` counts, over the workload, every cycle in which ``ce_in`` is
high and the enable is low, and fails on any; on the fault it reports 29,416
such SRAM cycles (``make sram-cg-duty-fault``).

The mutants of ``l2f_bank_sram_cg`` passed with the seven survivors of
release 1.0's draw listed above. The draw put no mutant in the new enable. A
mutant that only holds a gate open changes no port, and one that closes it
on an access would fail the assertion, as the planted fault does.

Release 1.3
-----------

Release 1.3 repairs two faults at the ports and times the scan enable in
shift. The RTL, bench and model changes are patches in ``eco/repair``,
applied after those of releases 1.1 and 1.2, and ``l2f_top_repair`` and
``l2f_bank_repair`` run twelve runs on the patched copy (the bank's ten, as
it has no ``wb_sent`` runs). The new run is ``ordering``:

.. list-table::
   :header-rows: 1

   * - scenario
     - cases
   * - A, flush behind a held ``FILLED``
     - every credit out; set 30 of bank 5 filled with eight lines in S and
       the line of way 0 updated to M; a ``FILL`` in M of another line of the
       set, which displaces it and waits for its writeback; a start of bank
       5 twenty cycles later and three credits a hundred cycles after that
   * - B, ``FILLED`` held behind a snoop
     - a dirty line of bank 3 written back with its credit kept; a
       ``READ_SHARED`` to it six cycles later; a ``FILL`` in M into an empty
       way of set 20 twelve cycles after that, whose ``FILLED`` waits for the
       snoop; a start of bank 3 twenty cycles later
   * - C, configuration reads in every cycle
     - a ``LOOKUP``, then a ``FILL``, on channel 0 to an idle bank, followed
       by 400 back-to-back ``CFG_READ`` packets of ``STATUS`` or of
       ``LEVELS``, with credits and a writeback changing the values read;
       the tag response must come within 24 cycles of its acceptance

Two checks are new in every run. A line may not be written back before the
``FILLED`` or ``UPDATED`` of the request that wrote it has been valid at its
channel, the model telling which copy of the line is leaving. A
configuration response on channel 0 is never sooner than three cycles after
the packet's acceptance or one cycle after the previous configuration
response, comes exactly then when no other request of channel 0 is
outstanding, and may come one cycle later only where a tag response takes
that slot. The ``wb_sent`` run's clear case now takes the clear cycle as the
acceptance cycle plus one, since only configuration packets use channel 0
there, where it took the latency of the first read after reset. The model
serves a ``FILL`` or ``UPDATE`` that its bank took before a start, and
charges a writeback from a set with both a pending walk and a fill in flight
to that fill's displaced line.

On the release 1.2 RTL the ``ordering`` run fails in all three scenarios: in
A the writeback request of the filled line comes four cycles before its
``FILLED`` (cycle 691 against 695), in B 104 cycles before it, and in C the
tag response comes 404 cycles after acceptance, behind all 400
configuration responses. On the repaired RTL it passes, with the tag
response 9 cycles after acceptance and the writebacks 72 (set 30) and 52
(set 20) cycles after their ``FILLED``. The other eleven runs pass on both,
with the four figures unchanged (2.000, 526, 8, 2), and coverage on the
repaired RTL reads 100% of 1,358 lines and 465 branches. The order check has
no directed case for an ``UPDATE`` of a line that is already dirty, which it
judges at the ``UPDATED``.

Release 1.4
-----------

Release 1.4 orders a data-carrying snoop answer after the ``UPDATED`` of
each ``UPDATE`` of its line that the bank applied first, and holds an
``UPDATE`` while its bank owes a ``FILL``'s response. The RTL and bench
changes are patches in ``eco/snoop_order``, applied after release 1.3's. The
sign-off command takes at most twelve runs, so the ``ordering`` run gains a
fourth scenario, D, and the run counts stay twelve and ten. In D every
writeback credit is held, line Z (set 60 of bank 5)
is in E, and set 61 is full with a dirty line in the victim way. A ``FILL``
in M into set 61 is accepted in cycle t, an ``UPDATE`` of Z to M in t+4 and a
snoop of Z in t+24, and credits return 40 cycles later. The snoop is a
``READ_UNIQUE``, then a ``READ_SHARED``, then a ``READ_ONCE`` with Z in S,
since from E a ``READ_ONCE`` ends the same whether or not it saw the M.

A new check runs in every run. A snoop answer that carries ``DataTransfer``
and not ``Queued`` fails when it equals the outcome of the state written by
an ``UPDATE`` of its line that has not yet been answered, and differs from
the outcome of the model's state. Snoop answers are judged before the
request responses of the same cycle, so an answer in the ``UPDATED``'s own
cycle fails too.

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - snoop answer
     - ``FILLED``
     - ``UPDATE`` answer
     - ``LOOKUP`` of Z
   * - ``READ_UNIQUE``, Z in E
     - release 1.3
     - t+31, 8'h15 (DT PD WU)
     - t+71
     - t+73, ``UPDATED``
     - ``MISS``
   * - ``READ_UNIQUE``, Z in E
     - release 1.4
     - t+31, 8'h11 (DT WU)
     - t+71
     - t+78, ``MISS``
     - ``MISS``
   * - ``READ_SHARED``, Z in E
     - release 1.3
     - t+31, 8'h19 (DT IS WU)
     - t+71
     - t+73, ``UPDATED``
     - ``HIT`` in O
   * - ``READ_SHARED``, Z in E
     - release 1.4
     - t+31, 8'h19
     - t+71
     - t+78, ``UPDATED``
     - ``HIT`` in M
   * - ``READ_ONCE``, Z in S
     - release 1.3
     - t+31, 8'h19 (DT IS WU)
     - t+71
     - t+73, ``UPDATED``
     - ``HIT`` in M
   * - ``READ_ONCE``, Z in S
     - release 1.4
     - t+31, 8'h09 (DT IS)
     - t+71
     - t+78, ``UPDATED``
     - ``HIT`` in M

On the release 1.3 RTL scenario D fails at its first case, where the
``READ_UNIQUE`` takes Z with ``PassDirty`` from the M that the ``UPDATE``
wrote, 42 cycles before that ``UPDATED``. The rows of release 1.3
come from a run with ``+keep_going``. On the release 1.4 RTL the ``UPDATE``
reaches the bank after the ``FILLED``, so the snoop sees Z as it was and
answers at a+7. The ``READ_SHARED`` answer byte is the same from E and M, so
on release 1.3 that case shows only at the follow-up ``LOOKUP`` (``HIT`` in
O).

One case of the ``races`` run changed with the hold. It fills a line of set
80 of bank 6 that displaces a dirty line, with no credit, and sends a
``LOOKUP``, a ``FILL`` and an ``UPDATE`` of the victim line, which expected
``WB_PENDING`` for all three. With the ``FILL`` on channel 1 and the
``UPDATE`` behind the ``LOOKUP`` on channel 0, the ``UPDATE`` is now held
until the blocked ``FILLED`` leaves, and it could hold the ``FILL`` behind
it. The case now sends the ``UPDATE`` ten cycles after the other two, once
both have reached the bank, and expects ``MISS`` for it, since it reaches
the bank only after the blocked ``FILLED``, which follows the victim's
writeback. The ``LOOKUP`` and the ``FILL`` still expect ``WB_PENDING``.

The model is unchanged. It applies an ``UPDATE`` at its response, so a
snoop answer without ``DataTransfer`` that reflects an applied but
unanswered ``UPDATE`` would be flagged, although the interface allows it. No
run produces one. The check reads only the snoop's own line, and no run
sends ``UPDATE`` packets of other sets of the snoop's bank during its
flight, which the design also waits for (design review J1).

Scenario D also sweeps a ``READ_UNIQUE`` at seven offsets behind an
``UPDATE`` of bank 5 that is queued behind three ``LOOKUP`` packets of the
same bank, over four rounds, so that the ``UPDATE`` takes every entry of the
bank's answer ring at every offset. A second sweep adds two ``LOOKUP``
packets of banks 6 and 7 behind the ``UPDATE`` on channel 0, whose answers
take the channel's merge in the two cycles in which the ``UPDATED`` is
ready. The ``UPDATED`` is then still owed when the snoop's result returns,
which is the case for the owed-update mask of a snoop in flight.

Each pass takes five requests of the bank and one snoop, so the ring entry
and the snoop slot both move by one a pass, and one sweep meets ring entry
2 in three of the 12 slots. The second sweep therefore runs four times,
with one snoop to bank 0 before each repeat, which moves the slot by one
against the entry. The run prints the slots in which a snoop at offsets 1
to 6 met the ``UPDATE`` in entry 2 (all 12 on release 1.4). With entry 2 of
the mask dropped while the snoop's result is outstanding
(``l2f_snoop_dist.sv``, the last branch of ``order_next``), in one slot
chosen at run time, the ordering run fails for every slot, at cycles 9,140
to 11,648 (seed 1), where the snoop is answered ``DT PD WU`` in the same
cycle as the ``UPDATED``. With a single sweep it failed in slots 0, 4 and 8
only.

These sweeps have no slack to spare, since they rest on the merge's
round-robin state, the landing register's pacing and the tag pipeline's
write slot. The run prints how many passes left the ``UPDATED`` behind both
other answers, so that a change of that timing shows. The ordering run
takes 13,244 cycles at seed 1.

On the release 1.4 sources the top's mutants check (sign-off of run
``l2f_top_repair_4``) catches 29 of 30 mutants and 19 of 20 control
mutants. Its survivors 20 and 90 are a victim queue entry above 3 and the
reset of one progress bit gate, the same cases as top 19 and 90 under
Mutants.
