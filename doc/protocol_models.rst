Protocol models
===============

The flush engine hands dirty lines from the tags to the victim queue, from
the queue to the writeback buffer and from the buffer to the data banks,
while the interconnect keeps snooping every one of those places. These rules
are model-checked in Murphi. There are two models, both in ``model/murphi``
and both run by ``make model`` with rumur.

- ``l2f_messages.m`` holds the messages between the units, one message or
  one unit step per transition. A message that its receiver does not expect
  in its present state is an error.
- ``l2f_pipeline.m`` holds one bank's six-stage tag pipeline and the top's
  snoop path, one transition per clock cycle. The tags are read in S1 and
  written in S5, and only the stalls and bypasses that the plan states are
  modelled.

Both models check the same four things:

- ownership: at most one holder of the dirty line (the tags in O or M, a
  victim not yet sent, a snoop response that carries the line, another agent
  in a dirty state), no other agent owns a line while its writeback has no
  credit back, and a unique copy elsewhere means that the L2 holds no copy;
- data: the combined memory state of memory, the L2 and the other agents is
  checked in the way of "Problems of functional verification of Elbrus
  microprocessor L2-cache", section 3, so that no data is lost and no old
  data comes back;
- order: snoop responses leave in the order of the snoops, and credits come
  back in the order of the writebacks;
- progress: nothing deadlocks.

Lines used below
----------------

Every scenario uses bank 0. The line addresses are those of the ``snp_``,
``req0_`` and ``wb_`` ports.

.. list-table::
   :header-rows: 1

   * - line
     - set
     - tag
     - line address
   * - A
     - 0
     - 1
     - 34'h0_0000_0800
   * - B
     - 0
     - 2
     - 34'h0_0000_1000
   * - C
     - 1
     - 1
     - 34'h0_0000_0808

Message model
-------------

The bank has one set of one way, so a FILL of one line always displaces the
other. The other agents are one agent in ACE terms (I, SC, SD, UC, UD) that
issues all five snoop types and can store into and evict a line it owns. Data
is kept as one bit per copy that says whether the copy is the latest. A
store clears the bit on every other copy, and the checks read the bits of
memory, the other agent, the way, the L2 control's fill data and every
writeback in flight. The data of a DataTransfer is read from the way when
the snoop response leaves the port, and the data banks read a victim's way
when its writeback request arrives.

Without cycles the model cannot hold the sent list's window of 5 cycles. It
replaces a bank ``Queued`` answer by a miss exactly when the entry that the
bank found had already been sent, which is what the window is for, and the
pipeline model checks that the window does this.

The model also holds ``UPDATE``. The bank has two sets of one way. Lines A
and B share set 0 and take every FILL and LOOKUP. Line C has set 1, is in E
there at the start and is only snooped and updated, so that a FILL in set 0
can displace a dirty line while C is updated and snooped. The lines are a
scalarset and the line of set 1 is chosen at the start, so A and B stay
symmetric.

An ``UPDATE`` models a store of the L2 control. It is sent for C while the
tags hold C in E or M and no request of C is outstanding. The bank applies it
when it still finds C in E or M: the state becomes M, every other copy of C
is stale, and the new data stays with the L2 control until ``UPDATED``
reaches it, which then writes the data into the way. An ``UPDATE`` that a
snoop overtook in the bank is answered ``MISS`` and changes nothing.

The bank's responses form one queue in request order. A ``FILLED`` waits in
it for its victim's release and for the snoops that the bank answered before
the fill, and every response behind it waits too. A snoop answer that carries
``DataTransfer`` waits until the responses of the ``UPDATE`` packets of its
line that the bank applied before the snoop have left. The top sends an
``UPDATE`` to the bank only while the bank owes no ``FILL`` response. The L2
control sends no FILL to a set while a FILL or ``UPDATE`` to that set has no
response.

A snoop answer with ``DataTransfer`` that reads its own line from the way
must find the latest data ("snoop reads current data"). A READ_ONCE is not
checked, because an ``UPDATE`` that the bank applies after it may or may not
be in the data it reads, and both are correct.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines
     - 3 (A and B in set 0, C in set 1), two sets of one way
   * - victim queue, writeback buffer, credits
     - 1, 1, 2
   * - snoops in flight, requests outstanding
     - 2, 2
   * - snoops, requests per run
     - 2, 3

We cut the snoops per run from 3 to 2 when ``UPDATE`` came in. With A and B
not symmetric and C also filled and looked up, the model did not finish in
five minutes. With C only updated and snooped it had 3.6 million states and
took 243 s, and the scalarset halved that.

The model leaves out the walker and the flush, ECC, configuration packets,
reset, the second request channel and timing of any kind. It updates only
C, only to M, and never fills or looks up C. The RTL holds a snoop answer for
any owed ``UPDATE`` of its set, and the model waits only for those of its
line, which is the same here because set 1 holds only C. The RTL writes the
state that an ``UPDATE`` gives even when a READ_SHARED has made the line
shared first, and the model takes such an ``UPDATE`` as not done, so the L2
control must get the line unique again before its store. One set and one way
cover every collision on A and B. The queue, the buffer and the credit
counter are kept small, and every case below occurs at these sizes.

The ``FILLED`` wait is modelled on the snoops that the bank answered before
the fill. The RTL waits for every snoop in flight when the ``FILLED`` reaches
the top. ``FILLED_WAITS_FOR_SNOOPS_IN_FLIGHT`` set to true models that wait
instead. ``make model`` does not run it, and we ran it by hand at 2 threads:
it passed in 2,564,870 states (194 s), with ``UPDATE_WAITS_FOR_FILL`` false
it deadlocks in 2,686,945 states through the ``FILLED``'s own wait for the
snoop, and with ``FILL_WAITS_FOR_SNOOP_RESPONSE`` false it passes in
2,576,894 states, because the wider wait covers case h.

Pipeline model
--------------

The bank has two sets of one way. Set 0 holds A (M) at the start and takes
every snoop and request, to A or B. Set 1 holds C (M) and only the walker
visits it, so that the walker works on one set while snoops wait on the
other. Each cycle the model chooses a snoop (none, or READ_SHARED,
READ_UNIQUE or MAKE_INVALID to A or B), a request (none, or LOOKUP or FILL in
M to A or B), whether a credit comes back and whether a flush starts.

The stages follow the specification. S0 issues a snoop before a request and
a request before the walker, issues nothing in a cycle that holds a write,
and blocks any operation to a set that has a write in flight. The walker reads only in
an idle cycle that follows a cycle in which it did not read. S1 reads the
tags and searches the victim queue, S2 sends the snoop result, S3 queues
victims and S5 writes the tags. These latencies are modelled:

- a snoop accepted in cycle 0 searches the buffer and enters the table in
  cycle 1, issues in S0 at cycle 2 at the earliest, and its result reaches
  the merge in cycle 6;
- a writeback picked in cycle N frees the bank's queue entry at the end of
  cycle N+2, and a bank ``Queued`` answer that reaches the merge within 5
  cycles of a send of its line is replaced by a miss;
- a flush start in cycle N drives ``walk_start`` in cycle N+1, the bank
  clears its progress bits in that cycle, ``walk_done`` is low in N+2 and the
  sequencer's register of it in N+3;
- a credit returns from one to four cycles after its writeback.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - sets, lines
     - 2, 3 (A and B in set 0, C in set 1)
   * - victim queue, writeback buffer, credits
     - 1, 1, 1
   * - table of snoops in flight
     - 2
   * - snoops, requests, flushes per run
     - 2, 2, 1

Progress is checked with a watchdog: every snoop, request, victim and flush
must finish within 40 cycles of the last input. This is a bounded form of the
liveness property. With rumur's own liveness check the pipeline model did not
finish in the time allowed.

The model leaves out ECC and the word of two ways, the round-robin victim
pointer, more than one bank, the request channels and the distribution
cycle of requests, request responses and the held ``FILLED``, UPDATE,
injection and reset. READ_ONCE and CLEAN_INVALID act in the pipeline like
READ_SHARED and READ_UNIQUE, and the message model covers them. With a
third request per run the model had about 6.4 million states and ran for
more than three minutes, so we cut it to two. With one credit and credits back within four
cycles, a line cannot be refilled and queued again while its old writeback
is listed, so the model does not reach the case that the window's upper
bound guards against.

Results
-------

These figures come from ``make model`` on this machine with 4 threads for
each model. Each run explores the whole state space. On a loaded machine the
same runs took 117 s and 92 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``l2f_messages``
     - 1,677,059
     - 6,692,626
     - 133 s (2 threads)
     - no error
   * - ``l2f_pipeline``
     - 2,457,777
     - 6,656,698
     - 70 s
     - no error

The pipeline model also bounds the drain. A watchdog limit of 40 cycles
passes and 39 fails, so the longest drain after the last input is 39 cycles
(a flush of three dirty lines through one queue entry, with every credit at
its latest).

``make model`` then puts back one rule at a time, through the constants at
the top of each model, and requires that the named property fails. The
traces are kept in ``build/model/<model>__<constant>.log``. With
``MODEL_CASE_THREADS=1`` each trace is a shortest one. The traces below and
the state counts in this table come from such a run, in which case d took up
to three minutes.

.. list-table::
   :header-rows: 1

   * - case
     - model and constant
     - property that fails
     - states
   * - a
     - messages, ``PLAN_A_TOP_CANCELS_ONLY`` true
     - one owner of dirty data
     - 121,470
   * - b
     - messages, ``PLAN_B_DEAD_ENTRY_VISIBLE`` true
     - one owner of dirty data
     - 736,643
   * - c
     - messages, ``PLAN_C_MISS_BEFORE_CREDIT`` true
     - memory current without owner
     - 241,347
   * - d
     - pipeline, ``PLAN_D_SENT_BY_INDEX`` true
     - queued victim answered as not queued
     - 1,426,837
   * - e
     - messages, ``PLAN_E_EARLY_FILL_RESPONSE`` true
     - victim data kept
     - 22,240
   * - f
     - pipeline, ``PLAN_F_OLD_DONE_FLAGS`` true
     - flush complete only when clean
     - 903
   * - g
     - pipeline, ``WALK_START_REGISTERED`` true
     - flush complete only when clean
     - 415,871
   * - h
     - messages, ``FILL_WAITS_FOR_SNOOP_RESPONSE`` false
     - READ_UNIQUE read stale data
     - 382,377
   * - i
     - messages, ``FILL_WAITS_FOR_EARLIER_SNOOPS`` false
     - READ_SHARED read stale data
     - 190,734
   * - j
     - messages, ``L2_WRITES_DATA_BEFORE_NEXT_FILL`` false
     - memory current without owner
     - 114,451
   * - k
     - pipeline, ``CANCEL_CHECKS_ENTRY`` false
     - victim entries accounted
     - 220,796
   * - l
     - messages, ``SNOOP_WAITS_FOR_UPDATED`` false
     - snoop reads current data
     - 19,662
   * - m
     - messages, ``UPDATE_WAITS_FOR_FILL`` false
     - everything drains
     - 1,742,673

The message model's counts come from runs of its ``UPDATE`` version at 2
threads, the pipeline model's from the single-thread run above.

Rules as modelled
-----------------

The models follow the interface and the specification. Where they leave a
point open, the models take the choices below, and the RTL must follow them
too.

- The snoop's answer is the bank's result. A buffer entry that is counted
  against a snoop is only held by it. A victim that enters the buffer after
  the bank has answered a READ_SHARED or READ_ONCE from the tags is held
  until that response leaves, and the tag answer stands.
- The top marks a buffer entry for cancelling as soon as a snoop that takes
  the line (READ_UNIQUE, CLEAN_INVALID, MAKE_INVALID) is counted against it,
  either at its search or when the victim enters. Later searches skip that
  entry.
- A snoop's response is held while any writeback of its line has no credit
  back. The check is made when the response would leave, so it also holds a
  snoop whose line was refilled and answers from the tags.
- A FILL reserves a queue entry at issue even when its set has a free or a
  clean way. In the same cycle the walker's S3 takes a free entry before S0
  can reserve it. The model lets a reserved entry leave ``walk_done`` high,
  while the RTL holds it low, which can only delay completion.
- The S2 cancel acts on the queue entry only if it still holds the snooped
  line (case k).
- A ``FILLED`` response leaves only after the responses of the snoops that
  the bank answered before the fill (case i). The RTL waits for every snoop
  to the bank that is in flight when the response reaches the top, which
  covers these.
- A snoop answer that carries ``DataTransfer`` waits for the response of
  every ``UPDATE`` of its line that the bank applied before the snoop
  (case l). The RTL waits for those of its set.
- The top sends an ``UPDATE`` only while its bank owes no ``FILL`` response
  (case m).

The environment follows ACE and the specification. These rules of the L2
control must be in the integration notes:

- the L2 control reads a line from the system, then sends its FILL, and the
  interconnect neither orders that read before an earlier snoop of the line
  nor snoops the line until the fill is done;
- a read of a line whose writeback has no credit back gets the writeback's
  data, because the data banks order a writeback ahead of later reads of its
  line;
- the L2 control writes a filled line's data into its way before it sends the
  next FILL to that set (case j);
- the L2 control writes an updated line's data into its way when it has the
  ``UPDATED``, and sends no FILL to the set before then.

The ``vic_rel`` port carries one notice a cycle. With a buffer of one entry a
send and a cancel for the same bank cannot fall in one cycle, and the model
only asserts that. With 16 entries they can, and the top must then hold the
send for a cycle. This was not checked.

Counterexamples of the first plan
---------------------------------

Each case below is a bench case. The message model has no cycles, so its
cases give the order of events and what the bench must hold back to get that
order. The pipeline cases give the model's cycle numbers. Because the
requests' distribution cycle is not modelled, the bench should sweep every
offset within four cycles of the one given.

Case a: snoop takes a victim that has no buffer copy
  The plan cancelled victims only at the top.

  #. Fill the writeback buffer with other victims while ``wb_credit`` is held
     low, so that a new victim stays in the bank queue.
  #. FILL A in state M on ``req0``. The response is ``FILLED``.
  #. FILL B in state S on ``req0``, which displaces A into the queue.
  #. Snoop READ_UNIQUE to A.

  The response must be 8'h35 (DT, PD, WU, Queued). The queue entry is freed,
  no ``wb_`` request for A ever leaves, and the ``FILLED`` response of B
  (payload bit 6 set) follows the snoop response. Under the plan, A stayed
  queued, entered the buffer once the snoop had left it and was written back
  on top of the data that the snooping agent owned.

Case b: a second snoop finds a victim given away
  The plan left dead entries visible.

  #. FILL A in state M, then two READ_UNIQUE snoops to A back to back.
  #. FILL B in state S, which displaces A. A enters the buffer while both
     snoops are in flight and is counted against both.

  The first response is 8'h35 and the second is 8'h00. Under the plan the
  second also answered 8'h35, so two agents were given the dirty line.

Case c: miss answered before the credit
  The plan answered a snoop to a sent line at once.

  #. FILL A in state M, then FILL B in state S, which displaces A.
  #. Let A's ``wb_`` request leave, then hold ``wb_credit`` low.
  #. Snoop MAKE_INVALID (or READ_UNIQUE) to A.

  The response is 8'h00 and must not be valid before A's credit has
  returned. Under the plan it was answered at once. The new owner then stored
  into A and evicted it, and A's older writeback landed on top. With
  READ_UNIQUE the new owner reads the old data from memory.

Case d: sent entries remembered by index
  The plan turned a queue hit on any entry index sent before the snoop into
  "not queued". In the trace:

  #. Cycle 1: FILL B in state M. A is queued in entry 0 in cycle 5.
  #. Cycle 6: CTRL start of bank 0 (bank mask 8'h01). A enters the buffer.
  #. Cycle 7: A's writeback is picked. Its ``wb_`` request is valid in cycle
     8, and the bank frees entry 0 at the end of cycle 9.
  #. Cycle 11: the walker queues B (M) in entry 0. A snoop READ_SHARED to B
     is accepted and A's credit returns.
  #. Cycle 12: the snoop searches the buffer in the cycle that B enters it.

  The response must be 8'h31 (DT, WU, Queued), valid in cycle 19. Under the
  plan the bank's hit on entry 0 was taken for A's writeback and answered
  8'h00, so the requester read B from memory while B was still waiting in the
  buffer. The sent list compares line addresses, and its window for A closes
  in cycle 12, six cycles before B's answer reaches the merge in cycle 18.

Case e: FILLED before the victim's writeback
  #. FILL A in state M. The response is ``FILLED``.
  #. Hold ``wb_credit`` low and FILL B in state S, which displaces A.

  No response to FILL B may come before A's ``wb_`` request has left. Under
  the plan ``FILLED`` came at once, the L2 control wrote B's data into the way,
  and A's writeback then carried B's data.

Case f: completion from old done flags
  #. Cycle 1: CTRL start of bank 0, with A and C modified in the tags and
     every done flag high.
  #. Poll ``STATUS`` every cycle.

  Complete must not read 1 while a dirty line is in the tags. Under the plan
  it was set in cycle 3, before the walk had begun.

Rules that the models show are needed
-------------------------------------

Case g: ``walk_start`` used at once
  The sequencer counts a done flag only after seeing it low since the start.
  That holds only because the bank uses ``walk_start`` in the cycle it
  arrives. With one more register on the way, a low from before the start is
  still in the registers and is counted.

  #. Cycle 1: FILL B in state M. A is queued in cycle 5, so ``walk_done``
     falls.
  #. Cycle 7: A's writeback is picked. The bank frees the entry at the end of
     cycle 9 and ``walk_done`` rises.
  #. Cycle 9: CTRL start of bank 0.
  #. Cycle 10: the sequencer sees the low from before the start, and A's
     credit returns.

  Complete is then set in cycle 12 while B and C are modified and the walk
  has not begun. With ``walk_start`` used at once, the bank's low reaches the
  sequencer in cycle 12, one cycle before complete would be set. A bench case should start a
  flush at every offset from 0 to 6 cycles after a bank's last victim is
  released.

Case h: ``FILLED`` after the cancelling snoop's response
  #. FILL A in state M, then a READ_UNIQUE snoop to A.
  #. FILL B in state S displaces A, and the snoop hits A in the bank queue
     before the buffer takes it. The bank cancels A and frees the entry.

  ``FILLED`` for B must not come before the snoop's response has left the
  ``snp_rsp_`` port, as the interface states. If it leaves when the entry is
  freed, the L2 control writes B's data into the way before the data banks
  read A's data for the snoop. The specification still says that the
  response leaves when the entry is freed, and must be brought in line with
  the interface.

Faults in the interface rules
-----------------------------

The models found these with the rules as the interface states them. Each has
a constant that puts the stated rule back, and ``make model`` checks that it
fails.

Case i: a FILL overtakes a snoop that found its way
  The interface holds ``FILLED`` only for a displaced dirty line. A snoop
  that found a clean or a shared line in the tags has its data read when its
  response leaves, and a later FILL can overwrite that way first.

  #. FILL A in state S. The response is ``FILLED``.
  #. Snoop READ_SHARED to A. The bank answers from the tags.
  #. FILL B in state S to the same set. A is clean, so ``FILLED`` comes at
     once and the L2 control writes B's data into the way.
  #. The snoop's response leaves, and the data banks read B's data.

  Without contention the snoop response leaves first. It falls behind when
  an older snoop is held for a credit. A bench case holds ``wb_credit`` low
  with an older snoop to a line whose writeback has left, then runs the
  steps above. We hold a ``FILLED`` response until the responses of the
  snoops that the bank answered before the fill have left.

Case j: a FILL behind a FILL to one set
  #. FILL A in state M and FILL B in state S to the same set, back to back.
  #. B displaces A before the L2 control has written A's data into the way.
  #. A's writeback leaves, and the data banks read the older line.

  The interface does not stop this. We require that the L2 control writes a
  filled line's data into its way before it sends the next FILL to that set.
  This case cannot be seen at the ports of ``l2f_top`` alone.

Case k: a cancel after the entry was freed
  This is a fault of the bank logic rather than of the interface.

  #. Cycle 1: FILL B in state M. A is queued in cycle 5 and enters the buffer
     in cycle 6.
  #. Cycle 6: snoop READ_UNIQUE to A is accepted.
  #. Cycle 7: A is picked in the cycle that the snoop searches the buffer, so
     the snoop does not hold it.
  #. Cycle 9: S1 still finds A in entry 0. The release notice frees the entry
     at the end of the cycle.
  #. Cycle 10: S2 marks the freed entry dead.

  No release notice ever comes for that entry, so the queue loses it and a
  later flush never completes. The bank must check that the entry still holds
  the line before it marks it dead. The snoop's answer reaches the merge in
  cycle 12, within the window, and is answered 8'h00 after A's credit.

Case l: a snoop reads the way before the ``UPDATED``
  The L2 control writes an updated line's data when it has the ``UPDATED``,
  and the data banks read a snoop's data when its answer leaves.

  #. C is in E. ``UPDATE`` C to M. The bank applies it and its ``UPDATED``
     waits.
  #. Snoop READ_SHARED (or READ_UNIQUE) to C. The bank answers from the tags
     in M with DataTransfer.
  #. The snoop's answer leaves before the ``UPDATED``, and the data banks
     read the data from before the store.

  The requester gets old data and the store is lost. The ``UPDATED`` falls
  behind when a ``FILLED`` ahead of it waits for its victim's writeback and
  that waits for a credit. The bench run ``snoop_order`` holds ``wb_credit``
  low, fills a line that displaces a dirty line, updates a line of another
  set of the bank and snoops that line.

Case m: an ``UPDATE`` behind a ``FILL`` deadlocks
  #. FILL A in state M. The response is ``FILLED``.
  #. Snoop READ_SHARED to C is accepted, then MAKE_INVALID to A.
  #. FILL B in state S, then ``UPDATE`` C to M. B displaces A, and the
     ``FILLED`` waits for A's release. A enters the buffer and is counted
     against the MAKE_INVALID.
  #. The bank applies the ``UPDATE``, so its ``UPDATED`` waits behind the
     ``FILLED``. It then answers the READ_SHARED from the tags with
     DataTransfer and finds A dead for the MAKE_INVALID.

  The READ_SHARED waits for the ``UPDATED``, which waits for the ``FILLED``,
  which waits for A's cancel. The cancel waits for the MAKE_INVALID's
  response, which leaves behind the READ_SHARED. With the RTL's wait for
  snoops in flight the cycle is shorter, because the ``FILLED`` at the top
  waits for the READ_SHARED itself. With the ``UPDATE`` held until the
  ``FILLED`` has left, the bank applies it after the fill's response, and no
  snoop can wait for an ``UPDATED`` behind a ``FILLED``. Case m fails the
  liveness property "everything drains", so its log has no error trace line,
  and ``make model`` reads the line that reports the violated property
  instead.

Running the models
------------------

``make model`` needs rumur (Debian package ``rumur``) and a C compiler. It
builds each model into ``build/model``, compiles it with ``-O2 -mcx16`` and
fails on any property failure, on a run longer than five minutes and when a
constant for a rule no longer makes its property fail. It is not part of CI,
because the two models and the thirteen fault runs take about ten minutes with
one thread for the fault runs, and less with the default of four. We
saw it fail on a missing rumur, on a model with rule e put back and on a
time limit of 20 seconds.
