Mikeno-L2F interface
====================

Mikeno-L2F holds the tags of the cluster L2 and the flush engine that takes the
cluster out of coherence. This note gives everything that is seen at the ports
of ``l2f_top`` and of the bank partition ``l2f_bank``, the packet formats, the
configuration registers, and the outcome wherever two requests can meet on one
address or resource. All ports are synchronous to ``clk`` and sampled on its
rising edge.

Addresses
---------

Every address on a port is a line address, PA[39:6], 34 bits wide.

.. list-table::
   :header-rows: 1

   * - field
     - line address bits
     - PA bits
   * - bank
     - [2:0]
     - [8:6]
   * - set
     - [10:3]
     - [16:9]
   * - tag
     - [33:11]
     - [39:17]

Inside the block a bank sees a 31-bit bank address {tag, set}, which is the
line address without its bank bits.

Line states
-----------

The tags hold MOESI states. Bit 2 of the code marks a dirty line.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - dirty
   * - I
     - 3'b000
     - no
   * - S
     - 3'b001
     - no
   * - E
     - 3'b010
     - no
   * - O
     - 3'b101
     - yes
   * - M
     - 3'b110
     - yes

Codes 3'b011, 3'b100 and 3'b111 are not used. A ``FILL`` or ``UPDATE`` that
carries one is answered ``BAD_REQUEST``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req0_valid``
     - in
     - 1
     - request channel 0 valid
   * - ``req0_ready``
     - out
     - 1
     - request channel 0 ready (registered)
   * - ``req0_data``
     - in
     - 64
     - request packet
   * - ``req0_rsp_valid``
     - out
     - 1
     - response valid, no backpressure
   * - ``req0_rsp_data``
     - out
     - 48
     - response packet
   * - ``req1_valid``, ``req1_ready``, ``req1_data``, ``req1_rsp_valid``, ``req1_rsp_data``
     - 
     - 
     - request channel 1, as channel 0
   * - ``snp_valid``
     - in
     - 1
     - snoop valid
   * - ``snp_ready``
     - out
     - 1
     - snoop ready (registered)
   * - ``snp_data``
     - in
     - 56
     - snoop packet
   * - ``snp_rsp_valid``
     - out
     - 1
     - snoop response valid, no backpressure
   * - ``snp_rsp_data``
     - out
     - 8
     - snoop response
   * - ``wb_valid``
     - out
     - 1
     - writeback request valid, sent only with a credit in hand
   * - ``wb_data``
     - out
     - 48
     - writeback request
   * - ``wb_credit``
     - in
     - 1
     - one credit returned in each cycle that it is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs, chain n through ``u_bank<n>`` for n < 8
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs

A transfer on a valid/ready channel takes place in a cycle where both are
high. Every output is driven from a register, except the response bits that
no response on their channel can set, which are tied to 0. These are bits
[35:30] of ``req0_rsp_data`` and bits [35:8] of ``req1_rsp_data``.

Request packet
--------------

Both request channels carry the same packet. Configuration packets are
accepted on channel 0 only.

.. list-table::
   :header-rows: 1

   * - bits
     - tag operations
     - configuration operations
   * - [63:60]
     - opcode
     - opcode
   * - [59:57]
     - state (``FILL``, ``UPDATE``)
     - 0
   * - [56:48]
     - 0
     - 0
   * - [47:40]
     - request ID, returned in the response
     - request ID
   * - [39:34]
     - 0
     - [39:32] register index
   * - [33:0]
     - line address
     - [31:0] write data

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - function
   * - 4'h0
     - ``LOOKUP``
     - find the line, change nothing
   * - 4'h1
     - ``FILL``
     - allocate the line in the given state (S, E or M)
   * - 4'h2
     - ``UPDATE``
     - set the state of a present line (any state, I included)
   * - 4'h8
     - ``CFG_WRITE``
     - write a configuration register
   * - 4'h9
     - ``CFG_READ``
     - read a configuration register

Any other opcode, a configuration opcode on channel 1, a ``FILL`` with a
state other than S, E or M, an ``UPDATE`` with an unused state code, or an
unknown register index is answered ``BAD_REQUEST`` and changes nothing.

The fields given as 0 are not read, and a packet that carries other values
there is served as if they were 0. The same holds for the state field of a
``LOOKUP``, the data of a ``CFG_READ``, and every bit of a ``CFG_WRITE``'s
data that no field of its register uses.

Response packet
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:40]
     - request ID
   * - [39:36]
     - status
   * - [35:32]
     - 0
   * - [31:0]
     - payload

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 4'h0
     - ``MISS``
     - line not present
   * - 4'h1
     - ``HIT``
     - ``LOOKUP`` found the line
   * - 4'h2
     - ``FILLED``
     - ``FILL`` wrote the line into the given way
   * - 4'h3
     - ``PRESENT``
     - ``FILL`` found the line already present and changed nothing
   * - 4'h4
     - ``UPDATED``
     - ``UPDATE`` wrote the new state
   * - 4'h5
     - ``WB_PENDING``
     - the line is a victim whose writeback has not been sent; retry later
   * - 4'h6
     - ``REFUSED``
     - ``FILL`` or ``UPDATE`` to a bank that a flush has selected
   * - 4'h7
     - ``ECC_ERROR``
     - a double-bit error in some way of the set; nothing changed
   * - 4'h8
     - ``CFG_OK``
     - configuration write done, or read data in the payload
   * - 4'h9
     - ``BAD_REQUEST``
     - malformed request; nothing changed
   * - 4'hA
     - ``BUSY``
     - flush start while a flush is in progress; nothing changed

The payload of a tag operation uses bits [7:0], and bits [31:8] are 0. Bit 7,
"error" below, is set when some way of the set holds a single-bit error, which
the bank corrects as it reads the set.

.. list-table::
   :header-rows: 1

   * - status
     - [7]
     - [6]
     - [5:3]
     - [2:0]
   * - ``HIT``
     - error
     - 0
     - way of the line
     - its state
   * - ``FILLED``
     - error
     - a dirty line was displaced
     - way written
     - state written
   * - ``PRESENT``
     - error
     - 0
     - way of the line
     - its state
   * - ``UPDATED``
     - error
     - 0
     - way of the line
     - state written
   * - ``MISS``, ``WB_PENDING``, ``ECC_ERROR``
     - error
     - 0
     - 0
     - 0
   * - ``REFUSED``
     - 0
     - 0
     - 0
     - 0

The payload of ``BAD_REQUEST``, ``BUSY`` and a ``CFG_OK`` to a write is 0. A
``CFG_OK`` to a read carries the register value.

A corrected single-bit error is not written back. It stays in its way, and
every access to the set sets bit 7, until that way is written: by a ``FILL``
into it, an ``UPDATE`` of its line, a snoop that changes its line's state, or
a walk that invalidates it. A write of the other way of the same SRAM word
keeps the error.

A ``FILL`` writes the lowest-numbered invalid way of the set. In a set with no
invalid way it displaces the way named by its bank's victim pointer, and the
pointer then moves on by one, from way 7 to way 0. Each bank has one pointer
for all its sets. It names way 0 after reset, and only a ``FILLED`` into a set
with no invalid way moves it.

Responses of one channel to one bank return in the order of the requests.
Responses from different banks, and configuration responses, may pass each
other, so the L2 control matches them by request ID. A ``BAD_REQUEST`` leaves
after the responses of every earlier request on its channel. The exception
is a configuration packet on channel 0 with an unknown register index, which
is answered like any other configuration packet.

A ``FILL`` that displaces a dirty line is answered in a later cycle than the
one in which that line's writeback request is valid at the ``wb_`` port, or
the cancelling snoop's response at the ``snp_rsp_`` port. Every ``FILLED``
response also waits until the responses of the snoops to its bank that were
in flight when it reached the top have left, so that no snoop reads its data
from a way that the fill has already handed to a new line. A snoop is in
flight from the cycle it leaves the snoop port's input queue for its bank
until its response leaves. The response does not wait for a snoop still in
that queue, which reaches the set after the fill's write. The L2
control may therefore write the new line's data into the way as soon as it
has the response, because the data banks have by then received the old
line's writeback request or the snoop's data transfer request first.

Snoop packet and response
-------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [55:52]
     - snoop type
   * - [51:34]
     - 0
   * - [33:0]
     - line address

Bits [51:34] are not read, and a snoop that carries other values there is
served as if they were 0.

The response is one byte in the form of an ACE snoop response. Responses
leave in the order of the snoops.

.. list-table::
   :header-rows: 1

   * - bit
     - name
   * - 0
     - ``DataTransfer``
   * - 1
     - ``Error``
   * - 2
     - ``PassDirty``
   * - 3
     - ``IsShared``
   * - 4
     - ``WasUnique``
   * - 5
     - ``Queued``, answered from a victim that is waiting for its writeback
   * - 7:6
     - 0

Outcome by type and state. "From queue" is a dirty victim whose writeback has
not left the ``wb_`` port (it may sit in the bank's victim queue or in the
writeback buffer). A line is in at most one of the tags and the victims.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - S
     - E
     - O
     - M
     - from queue
   * - 4'h0
     - ``READ_ONCE``
     - DT IS, stays S
     - DT IS WU, stays E
     - DT IS, stays O
     - DT IS WU, stays M
     - DT Q, writeback goes on
   * - 4'h1
     - ``READ_SHARED``
     - DT IS, stays S
     - DT IS WU, to S
     - DT IS, stays O
     - DT IS WU, to O
     - DT Q, writeback goes on
   * - 4'h2
     - ``READ_UNIQUE``
     - DT, to I
     - DT WU, to I
     - DT PD, to I
     - DT PD WU, to I
     - DT PD Q, writeback cancelled
   * - 4'h3
     - ``CLEAN_INVALID``
     - to I
     - WU, to I
     - DT PD, to I
     - DT PD WU, to I
     - DT PD Q, writeback cancelled
   * - 4'h4
     - ``MAKE_INVALID``
     - to I
     - WU, to I
     - to I
     - WU, to I
     - Q, writeback cancelled

DT is ``DataTransfer``, IS ``IsShared``, WU ``WasUnique``, PD ``PassDirty``
and Q ``Queued``. A miss answers 8'h00. An unknown type, and any snoop that
finds a double-bit error in some way of its set, answers ``Error`` alone and
changes nothing. A queued victim carries the state that it had in the tags,
and WU is set on it when that state was M.

A snoop accepted in cycle a is answered in cycle a+7 when its bank has no
other snoop, request or walk in hand from the snoop's acceptance until its
answer. A response waiting in the bank's response queue does not count,
except that an answer carrying ``DataTransfer`` also needs the bank to owe
no ``UPDATE`` of the snoop's set, as below. This holds for every type, unknown types
included, and for a snoop answered from a queued victim. While its bank
walks, the answer comes in a+7 or, when the snoop meets a walk write, in a+8.

An answer that carries ``DataTransfer`` is valid no sooner than the cycle
after the response of every ``UPDATE`` of the snoop's line that its bank
applied to the tags before the snoop's lookup, so that the L2 control has written the
updated line before the data banks read it for the snoop. The top holds such
an answer while its bank owes the response of an ``UPDATE`` of the same set
that it took before the snoop left the snoop port's input queue, or of any
``UPDATE`` that it took from that cycle until the snoop's lookup result
reached the top (five cycles later when the bank issues the snoop at once). An answer without
``DataTransfer`` does not wait for updates. A ``FILL`` needs no such rule,
because the interconnect does not snoop a line from the L2 control's read of
it until the ``FILL``'s response is valid at the port.

Writeback port
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:41]
     - 0
   * - [40:37]
     - writeback buffer entry
   * - [36:34]
     - way that held the line
   * - [33:0]
     - line address

The credit counter starts at 8 after reset, falls by one for each request and
rises by one in each cycle that ``wb_credit`` is high. A credit that would
take it above 8 is ignored and sets ``CREDIT_OVERFLOW`` in the status.
Credits are returned in the order of the requests, and a credit is returned
only once the data banks have ordered that writeback ahead of any later read
of the line. Until then a snoop to the line is not answered, so the
interconnect never reads memory that still misses the line's data.

A credit returned in cycle N while no credit is held gives the request of a
waiting victim in cycle N+2. Requests leave oldest first, each naming the
victim that entered the buffer first among those that no snoop holds. The
buffer compares a snoop with its victims in the cycle that the snoop goes to
its bank, at the soonest the cycle after its acceptance. No request for a
victim that the snoop matches is valid from the second cycle after that
compare to the cycle of the snoop's response, and from the cycle after the
response the victim is sent in its turn, unless a snoop has cancelled it.

The buffer entry field is for tracing, and the data banks need not read it.
A victim takes the lowest-numbered free entry when it enters the buffer.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - fields
   * - 8'h00
     - ``CTRL``
     - W
     - [0] start, [15:8] bank mask
   * - 8'h01
     - ``STATUS``
     - R, W1C
     - [0] busy, [1] complete, [2] ECC error, [3] credit overflow, [4] initialised,
       [5] writeback sent (release 1.1), [15:8] ECC error count, [18:16] error bank,
       [26:19] error set, [29:27] error way
   * - 8'h02
     - ``INJECT``
     - W
     - [0] arm, [1] double, [4:2] bank, [10:5] first bit, [16:11] second bit
   * - 8'h03
     - ``LEVELS``
     - R
     - [3:0] credits held, [8:4] writeback buffer entries, [19:12] banks done

A configuration packet acts in its reference cycle, two cycles before its
response is valid at the port.

A write of ``CTRL`` with [0] set starts a flush of the banks in the mask and
is answered ``CFG_OK`` at once. While a flush is in progress such a write is
answered ``BUSY``. Busy reads 1 from the start write onward. The flush is
complete when, for two cycles together, every selected bank reports its walk
done, the writeback buffer is empty and 8 credits are held. A bank's done flag
counts only after the sequencer has seen it low since the start. Complete
then reads 1 and busy 0. A write of ``CTRL`` with [0] clear changes nothing
and is answered ``CFG_OK``, during a flush too. A read of ``CTRL`` or
``INJECT`` returns 0, and a write of ``LEVELS`` changes nothing and is
answered ``CFG_OK``.

The sequencer pulses ``walk_start`` to each selected bank in the cycle
after the start packet's reference cycle or, when the bank still owes
responses to tag requests that it took up to and including that cycle, in
the cycle in which the last of those responses is valid at the port,
whichever is later. A response held in the top's landing register for the
bank counts as owed. Every request ahead of the start packet on channel 0 is
among those taken. A walk therefore makes no writeback request for a line
before the ``FILLED`` or ``UPDATED`` response of the ``FILL`` or ``UPDATE``
that wrote the line has been valid at the port, whatever held that response
(its displaced victim's writeback, snoops to its bank, earlier responses of
its bank, or the merge at the top). While such a response waits, for example
for a credit, the walk of its bank begins later than the start.

``STATUS`` bits 1 to 3 and the error count and place are sticky. Writing 1 to
bit 1, 2, 3 or 5 clears it, and writing 1 to bit 2 also clears the count and
place. A write changes no other bit. The place is that of the first error
after the last clear. Of errors that several banks report in one cycle, the
lowest-numbered bank's is taken. The count saturates at 255.

A ``CFG_READ`` returns the register as it stands in its reference cycle.
Credits held in ``LEVELS`` falls in the cycle in which a writeback request is
valid at the port, and rises in the second cycle after a cycle in which
``wb_credit`` is high. ``STATUS`` bit 3 reads 1 from the second cycle after
the ignored credit. Bit 12+n of ``LEVELS`` is bank n's ``walk_done``,
registered once. It reads 0 from reset until the end of the bank's first
walk, and after that 1 while the bank has walked every set since its walk
last started and its victim queue holds no entry, counting the one that a
``FILL`` reserves from its issue to S3, so the bit can read 0 while a
``FILL`` to the bank is in flight.

``STATUS`` bit 5, writeback sent, tells software whether a dirty line has
left the block since the bit was last cleared, so that the power controller
knows whether the L2 data banks may still have writebacks to absorb. It is
added in release 1.1. In release 1.0 it reads 0, like every unused bit.

- It is 0 after reset. No writeback request is valid from the cycle after
  reset is asserted until ready rises, so a ``CFG_READ`` of ``STATUS``
  accepted in the first cycle that ``req0_ready`` is high returns it as 0.
- It is set from the cycle after any cycle in which ``wb_valid`` is high at
  the port, and stays set.
- A ``STATUS`` write with bit 5 set clears it in cycle C, the cycle two before
  that write's ``CFG_OK`` is valid at the port, which is the reference cycle
  of the read rule above. The bit then reads 0 from cycle C+1. With no tag
  request ahead of it in channel 0's queue and no tag response for channel 0
  waiting, a configuration packet accepted in cycle A acts in cycle A+1 and
  is answered in cycle A+3. It can wait behind a request for a busy bank,
  behind an ``UPDATE`` held while its bank owes a ``FILL``'s response,
  behind a malformed request that waits until its channel owes no response,
  or a cycle for a tag response (see "Where requests meet"), so C can also
  be later.
- With ``wb_valid`` high in cycle C the set wins, and the bit stays set. A
  ``wb_valid`` in any cycle after C sets it again from the next cycle.
- A start write of ``CTRL`` leaves it as it is, and so do a flush's start and
  completion. The writebacks that a flush sends set it like any other. A reset
  clears it, in the middle of a flush too.

A read whose reference cycle is C itself cannot occur, since channel 0
answers at most one configuration packet in a cycle. A read with reference cycle C+1
returns 0 unless ``wb_valid`` was high in cycle C.

A write of ``INJECT`` with [0] set arms error injection in the given bank. The
next word that the bank writes to any of its SRAMs has the first bit, and
with [1] set also the second bit, inverted. Bits are numbered 0 to 63 within
the 64-bit SRAM word, where [31:0] holds the codeword of way 2m and [63:32]
that of way 2m+1 in SRAM m. Bits [25:0] of a codeword are the entry
{state, tag} and [31:26] its check bits. When operations already in flight
in the bank write after the ``INJECT`` is written, which of their writes
takes the error is free. A second ``INJECT`` to a bank whose injection is
still armed replaces it. When the first and second bit are the same, that
bit is inverted once.

Bank partition ports
--------------------

The bank is hardened once and placed eight times. All its outputs leave from
registers, apart from bits [35:8] of ``rsp_data``, which are tied to 0. Its
inputs are registered at its pins except ``walk_start``, which is used at once
so that ``walk_done`` is low in the next cycle, and ``scan_en``, which is
static in each mode. The top drives ``walk_start`` from the sequencer's
start count through a few gates.
``rsp_ready`` and ``vic_ready`` are registered with the offer that they take,
and the bank acts on the take in the next cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - registered reset from the top
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - the bank can take a request (registered)
   * - ``req_op``
     - in
     - 4
     - ``LOOKUP``, ``FILL``, ``UPDATE`` or 4'hE ``INJECT``
   * - ``req_state``
     - in
     - 3
     - state for ``FILL`` and ``UPDATE``
   * - ``req_id``
     - in
     - 8
     - request ID
   * - ``req_chan``
     - in
     - 1
     - request channel
   * - ``req_addr``
     - in
     - 31
     - bank address {tag, set}; for ``INJECT`` [0] double, [6:1] first bit, [12:7] second bit.
       ``INJECT`` gets no response
   * - ``req_hold``
     - in
     - 1
     - refuse ``FILL`` and ``UPDATE`` (the bank is selected by a flush in progress)
   * - ``rsp_valid``
     - out
     - 1
     - response at the head of the bank's response queue
   * - ``rsp_ready``
     - in
     - 1
     - the top takes the head this cycle (registered)
   * - ``rsp_chan``
     - out
     - 1
     - channel of the head response
   * - ``rsp_data``
     - out
     - 48
     - response packet
   * - ``snp_valid``
     - in
     - 1
     - snoop valid
   * - ``snp_ready``
     - out
     - 1
     - the bank can take a snoop (registered)
   * - ``snp_type``
     - in
     - 4
     - snoop type
   * - ``snp_addr``
     - in
     - 31
     - bank address
   * - ``snp_slot``
     - in
     - 4
     - index of the snoop in the top's table of snoops in flight
   * - ``snprsp_valid``
     - out
     - 1
     - snoop result, from S2
   * - ``snprsp_slot``
     - out
     - 4
     - table index of the snoop
   * - ``snprsp_data``
     - out
     - 8
     - response byte as in the snoop response table, ``Queued`` included
   * - ``snprsp_entry``
     - out
     - 4
     - victim queue entry that answered the snoop
   * - ``snprsp_kill``
     - out
     - 1
     - the snoop took ownership or invalidated, and that entry is now dead
   * - ``vic_valid``
     - out
     - 1
     - a queued victim is offered to the writeback buffer
   * - ``vic_ready``
     - in
     - 1
     - the buffer takes it this cycle (registered)
   * - ``vic_entry``
     - out
     - 4
     - victim queue entry
   * - ``vic_addr``
     - out
     - 31
     - bank address of the victim
   * - ``vic_way``
     - out
     - 3
     - way that held it
   * - ``vic_state``
     - out
     - 3
     - state that it had (O or M)
   * - ``vic_rel_valid``
     - in
     - 1
     - the top has sent or cancelled a victim of this bank
   * - ``vic_rel_entry``
     - in
     - 4
     - its victim queue entry
   * - ``vic_rel_cancel``
     - in
     - 1
     - 1 when cancelled, 0 when sent
   * - ``walk_start``
     - in
     - 1
     - one-cycle pulse that starts a walk
   * - ``walk_done``
     - out
     - 1
     - every progress bit set and no victim queue entry allocated or
       reserved
   * - ``walk_init_done``
     - out
     - 1
     - the initialisation sweep since the last reset is complete
   * - ``walk_err_valid``
     - out
     - 1
     - one-cycle pulse, the walk invalidated a way with a double-bit error
   * - ``walk_err_set``
     - out
     - 8
     - its set
   * - ``walk_err_way``
     - out
     - 3
     - its way
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output

Bank flow control
~~~~~~~~~~~~~~~~~

``req_ready`` and ``snp_ready`` are registered. A request or snoop offered
while ready is high is taken, so each input has a two-entry queue that is
loaded from the pins. The top also counts the responses that each bank owes
and sends a request only while fewer than four are owed, which is the depth of
the bank's response queue, so the queue never overflows. It sends an
``UPDATE`` only while the bank owes no ``FILL``'s response, because a
``FILLED`` may wait for a snoop that waits for that ``UPDATE``'s response. The head of the
response queue is taken in a cycle in which ``rsp_valid`` and ``rsp_ready``
are both high. A ``FILLED`` response that displaced a dirty line stays at the
head until that victim's entry is released, and the responses behind it
wait.

``vic_valid`` offers the oldest queued victim that is not yet in the buffer,
and the buffer takes it in a cycle in which ``vic_valid`` and ``vic_ready`` are
both high. Once taken, the entry stays allocated in the bank, so that its
address is still found by the queue search, until ``vic_rel_valid`` names it.
A dead entry is never offered. It stays allocated, invisible to every search,
until the top frees it with a cancel notice after the response of every snoop
that matched it has left the port.

The bank registers both takes and moves on to the next head or victim in the
following cycle, so in that cycle its outputs still show the one just taken.
The top therefore never raises ``rsp_ready`` or ``vic_ready`` in the cycle
after a take on it, and a bank hands over at most one response and one victim
every two cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - requests of both channels that reach the heads of their queues for
       one bank in one cycle (as two accepted in one cycle with both queues
       empty do)
     - the bank takes channel 0's request at the first such meeting after
       reset, and the channels take turns at every later meeting at that
       bank; the other request waits at the head of its channel's two-entry
       queue, whose ready falls only when the queue is full
   * - two requests to one set
     - when the first is a ``FILL`` or ``UPDATE``, the second issues after the
       first's write slot; order as received
   * - a snoop and a request to one idle bank accepted in one cycle
     - the snoop issues first
   * - ``UPDATE`` behind a ``FILL`` to one bank
     - the ``UPDATE`` reaches the bank no sooner than the cycle in which the
       response of every ``FILL`` that the bank took before it is valid at
       the port; until then it holds the head of its channel's queue, and a
       ``FILL`` to the same bank at the head of the other channel waits
       while the ``UPDATE`` is held. In the cycle of its release the round
       robin of the channels orders the two, so at most one such ``FILL``
       passes it
   * - snoop that transfers data against an ``UPDATE`` of its line
     - if the bank applied the ``UPDATE`` first, the snoop's answer reflects
       the state written and is valid no sooner than the cycle after the
       ``UPDATE``'s response; otherwise the answer reflects the state before
       it, and the ``UPDATE`` then finds the line as the snoop left it
   * - snoop against the walk of its set
     - if the walker's read of the set issued first, the snoop waits for the
       walker's write and sees the set as written; otherwise the snoop sees
       the set as it was before the walk, and unless the snoop is a
       ``READ_ONCE`` the walker reads the set only after the snoop's write
       slot
   * - snoop against a victim in the bank queue
     - answered from the queue; an ownership or invalidating snoop cancels
       the victim, which is freed and never sent, and later snoops,
       lookups and fills no longer see it
   * - snoop against a victim in the writeback buffer
     - answered from the queue; the entry is not sent until every snoop that
       matched it has been answered, and is cancelled if any took ownership or
       invalidated
   * - snoop against a victim sent shortly before the bank's search
     - a snoop never takes a ``Queued`` answer from a victim whose
       writeback request left before the answer: a bank ``Queued`` answer
       that reaches the top's merge at most 5 cycles after a send of the
       same line is replaced by a miss, because the bank's search may have
       run before the release freed the entry
   * - request against a victim whose writeback request has left, or whose
       cancelling snoop has been answered
     - a request accepted in or after the cycle in which that request or
       that snoop response is valid at the port is answered as if the victim
       were gone; one accepted earlier may still be answered
       ``WB_PENDING``
   * - snoop to a line whose writeback was sent and whose credit is out
     - the response, and every response behind it, waits until that credit
       has returned
   * - victim entering the buffer while a snoop to its line is in flight
     - counted against that snoop as if found by its search
   * - ``LOOKUP``, ``FILL`` or ``UPDATE`` against a queued victim
     - ``WB_PENDING`` unless its set holds a double-bit error, nothing
       changes
   * - ``FILL`` with no free victim queue entry
     - waits in the bank until an entry is free
   * - ``FILL`` or ``UPDATE`` during a flush of its bank
     - accepted in or after the start packet's reference cycle: ``REFUSED``;
       accepted earlier: served, before the walker reads its set, or
       ``REFUSED``
   * - ``LOOKUP`` and snoops during a flush
     - served as usual
   * - configuration and tag responses on channel 0's response port
     - when configuration responses would be valid in two consecutive
       cycles while a tag response for channel 0 is ready to leave, the
       second configuration packet waits one cycle at the head of channel
       0's queue and the tag response is valid between the two; while tag
       responses for channel 0 wait, back-to-back configuration packets act
       at most every other cycle, so each configuration response delays the
       channel's tag responses by at most one cycle
   * - ``CTRL`` start while busy
     - ``BUSY``, nothing changes
   * - ``STATUS`` read right after a start
     - busy reads 1
   * - reset asserted
     - let cycle R be the cycle at whose end ``rst_n`` is first sampled low;
       a transfer that completes in cycle R is discarded with no response,
       and every ready and every valid is low from cycle R+1
   * - reset released
     - let cycle L be the first cycle at whose end ``rst_n`` is sampled high;
       every ready rises in cycle L+262, when all eight banks have finished
       the initialisation sweep that followed this reset, and ``STATUS``
       bit 4 then reads 1; a transfer in the first cycle that ready is high
       is served as usual
