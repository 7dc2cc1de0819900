Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown with its failing case. Rows R1 to R10
changed the plan. Rows S1 to S6 came from a second pass over the plan and the
interface, and rows P1 to P4 from the protocol models. Each is now a rule in
the specification. High severity loses or
corrupts a line or breaks a limit. Medium stops the flow or weakens a check.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The write came back in S4, so an idle walker reading every cycle gave
       four reads and then four writes. A snoop to ``u_bank0`` reaching S0 at
       the first write issued four cycles late and answered in cycle 12.
     - high
     - Write moved to S5, reserved at issue, walker reads on alternate cycles,
       decode and broadcast in one cycle. The snoop answers in 7 cycles, 8
       with a walker write, and the sweep stays at 512.
     - test=snoop_latency, pipeline model
   * - R2
     - Dirty victim A waited in the buffer for credits. A lookup of A missed
       the tags and the bank queue, and the L2 control read stale memory.
     - high
     - A queue entry lives until the top reports it sent or cancelled, and a
       match in S1 answers ``WB_PENDING``.
     - test=credit, message model
   * - R3
     - The last dirty line was between the bank queue and the buffer when
       every progress bit was set and the buffer was empty. A status poll saw
       the flush complete and the line was lost.
     - high
     - Follows from R2. Done needs an empty queue, and completion needs the
       flags, an empty buffer and 8 credits for two cycles together.
     - test=clean_sweep (last dirty line in sets 255, 0 and 128, status polled every cycle)
   * - R4
     - A victim entered the buffer in the cycle that a snoop to its line
       searched it, and neither compare saw the other. A send in the cycle of
       a snoop's hit also let the snoop answer a dirty hit on a sent line.
     - high
     - Entering victims are compared with every snoop in flight, including
       the one searched that cycle. A snoop against a line sent in or before
       its search cycle answers not queued (see S5).
     - test=races, pipeline model
   * - R5
     - A snoop changed way 2 of a word whose way 3 had two flipped bits.
       Re-encoding way 3 made a clean codeword with a wrong tag, later written
       back to a wrong address, and a walker that kept such a way would walk
       forever.
     - high
     - An unchanged way is written as read. Lookups and snoops answer an
       error, and the walker invalidates the way and records bank, set and
       way.
     - test=ecc
   * - R6
     - A ready made from ``rst_n`` had 64 ps (941 - 376 - 471 - 30) for
       468 um, and a snoop taken in the first reset cycle was never answered.
       After a one-cycle pulse the top left reset before the banks' sweep and
       opened the ports on old done flags.
     - high
     - The first-cycle transfer is dropped, every registered ready is low from
       the next cycle, the top holds reset until the banks' reset has taken
       effect, and ports open on flags raised since that reset.
     - test=reset
   * - R7
     - Two snoops hit buffer entry e. The first response released e, a credit
       sent it, and the second snoop answered a dirty hit and cancelled an
       entry that had gone.
     - medium
     - Each entry counts the matching snoops in flight and is released after
       the last response.
     - test=races
   * - R8
     - The SRAM's 139 pins are on M4 at its left edge and it blocks M1 to M4.
       The bank has no horizontal layer above M4, and a 6 um channel has only
       about 109 free M5 tracks.
     - medium
     - Signals leave on M4 into the channel and run on M3 and M5 (about 275
       tracks), or two SRAMs share a 12 um channel.
     - bank global route with no channel overflow, run record in runs/
   * - R9
     - The ``cells`` limits (40,000 for a bank, 28,000 for the top) pass a
       design at twice its estimate.
     - medium
     - None. The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The README holds the count at
       the chosen depth against the estimate.
     - size row of the first synthesis in runs/
   * - R10
     - The latency goals read the workload run alone, so a directed run with a
       10-cycle snoop would pass.
     - medium
     - Latency and sweep goals take the largest value over all runs, and
       throughput stays on the workload. Utilisation, insertion and skew stay
       out of the limits, as the command measures them per level.
     - flat clock report and floorplan check
   * - S1
     - Buffer full, dirty A in bank 0's queue with no buffer copy, and a
       snoop takes ownership of A. The top has nothing to cancel, so A drains
       later and is sent over the new owner's data.
     - high
     - Rule: the bank marks the entry dead and frees it unsent.
     - test=races, case with the buffer full and the victim in the bank queue
   * - S2
     - A refill overwrote a dirty victim's data in the way before its
       writeback request had left, since the port carries only the request.
     - high
     - Rule: ``FILLED`` waits until the victim was sent or cancelled, and the
       data banks finish that read before a later refill writes the way.
     - test=races, case with all credits out and a dirty victim
   * - S3
     - A second snoop got a dirty hit on a queued line whose ownership had
       already passed to an earlier snoop.
     - high
     - Rule: the ownership snoop's hit marks the entry dead to later snoops
       and lookups, and the bank's answer overrides the buffer's hit.
     - test=races
   * - S4
     - A snoop missed a line whose writeback had left the port but not reached
       memory, and the interconnect read stale data.
     - high
     - Rule: the top keeps the addresses of up to 8 sent writebacks until
       their credits return, and holds a matching snoop's response until
       then.
     - test=credit
   * - S5
     - A queue entry was sent, freed and reused. A record of sent entries kept
       by index turned a true dirty hit on the new victim into a miss.
     - high
     - Rule: the override compares line addresses, and only for a send at
       most 5 cycles before the bank's answer reaches the merge, so that a
       newer victim of the same line is still answered from the queue.
     - test=races, test=credit
   * - S6
     - A second flush read complete at once from the done flags of the first.
     - high
     - Rule: busy from the start write, and a bank's done flag counts only
       after it was seen low since the start.
     - test=clean_sweep, second flush with a status read behind the start; pipeline model
   * - P1
     - A ``FILL`` displaced a clean line that an earlier snoop had been
       answered from. ``FILLED`` left before that snoop's response, and the
       snoop's data was read from the refilled way (message model).
     - high
     - Rule: every ``FILLED`` waits for the responses of the snoops to its
       bank that were in flight when it reached the top, including a snoop
       that its bank has not answered yet or that waits at the top for a
       credit.
     - test=random (seeds 1 and 2), test=reset, message model
   * - P2
     - Two ``FILL`` requests to one set: the first line was displaced before
       its own data was in the way, and its writeback carried the older
       line's data (message model).
     - high
     - Rule for the L2 control in the integration notes: a filled line's data
       is written before the next ``FILL`` to its set.
     - message model
   * - P3
     - A snoop searched in the cycle that its line's writeback was picked saw
       the entry in S1. The release freed it, and S2 then marked the freed
       entry dead, so the entry was lost and the next flush never completed
       (pipeline model).
     - high
     - S2 marks an entry dead only while it still holds the snoop's line.
     - pipeline model, test=credit (snoop and credit at every offset)
   * - P4
     - With one more register between ``walk_start`` and ``walk_done``, the
       sequencer would see an old done flag as low-then-high and report
       completion at once (pipeline model).
     - medium
     - ``walk_start`` acts in the bank in the cycle it arrives, and the
       interface says so. The margin is one cycle.
     - pipeline model, test=clean_sweep

The area and 2:1 outline, pin counts against edges and layers, tracks along
the spine, the clock insertion estimate, the two-cycle credit path and 16-cycle
loop, the port budgets, the IR split and the hold estimate held up as planned.

Closure review
--------------

After the first full pass the closure plan was read against the budgets, and
its findings are rows C1 to C5. The first full pass itself was then read as an
implementation, and its findings are rows I1 to I11. Each row names the run or
test that shows its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - At 12 victim entries the bank needs about 5,368 um2 of cells and
       SRAMs, 56% of the frozen 107.136 x 92.88 um outline. Heights move in
       row-pair steps of 2.16 um, a wider bank breaks the die, and the feed
       point list had eight rows.
     - medium
     - Bank 107.136 x 97.2 um, spine 30.24 um, die unchanged. Feed points
       written from the outline by ``tools/bank_feed_points.py`` (nine rows).
     - partition budgets note, bank runs from ``l2f_bank_route_3``
   * - C2
     - 12 entries load the walker's insert into the victim entries
       (+3.4 ps placed and +7.6 ps after the tree at 8 entries).
     - medium
     - Placed and clocked at 12 first: +14.8 ps placed and -0.3 ps after the
       tree in route 3, on an input path. Route 4's global routing read the
       age bits at -4.1 ps, which the flow mended. No RTL change was needed.
     - ``l2f_bank_route_3``, ``l2f_bank_route_4``
   * - C3
     - A one-hot pick registered from entries entering and leaving names an
       entry that a snoop held or cancelled in the credit's cycle, so its
       stale line goes out after the snooper took ownership.
     - high
     - The pick is registered from the next state of valid, held and cancel
       bits and the age matrix. Four picks are formed from early terms, and
       the departing snoop's release and ``search_valid`` select one.
     - bench (top), pick checker against the buffer's state
   * - C4
     - The bank was closed with a ``BUFx2`` on its inputs while the top drove
       them at any slew (679 ps on ``u_bank3/scan_in``).
     - high
     - One 150 ps net limit in every SDC, a 140 ps pin budget written into
       the bank models' input pins, and the bank's inputs driven by the top's
       ``BUFx4`` through 42 fF.
     - partition budgets note, top placement repair
   * - C5
     - Raising the depth reopens the one signed-off partition.
     - medium
     - Kept. The depth is the size parameter and 12 is nearest the planned
       total, so the bank is closed again.
     - ``l2f_bank_route_3``
   * - I1
     - ``VQ_DEPTH`` stayed at 8 after the cells were counted: 147,351 cells in
       all against about 174,000.
     - medium
     - ``VQ_DEPTH`` 12, the depth nearest the planned total in the accepted
       range: bank 17,531 cells, top's own 25,342, about 165,600 in
       all. Sizes corrected in the plan with their reasons.
     - bench, coverage and mutants at both levels; ``make bench-depths``
   * - I2
     - At 53% the bank at depth 12 needs about 5% more core than the frozen
       outline.
     - medium
     - 107.136 x 97.2 um inside the frozen die (see C1).
     - ``make check-floorplan``, ``l2f_bank_route_3``
   * - I3
     - ``u_rsp_merge`` registered response bits that only load 0 and have no
       reset, so the netlist differed from the RTL after power-up.
     - medium
     - The bits are driven as constants.
     - ``rtl`` check of the next top sign-off
   * - I4
     - The credit pick read -27.4 ps at SS on 22 endpoints, from
       ``entry_valid`` through the 16-entry age compare into the sent list.
     - medium
     - The pick is registered from the next state (see C3). The credit cycle
       now holds the credit count and an AND-OR mux. A first next-state pick
       read -135.9 ps at placement behind the snoop table's depart signals,
       so four picks are formed and the late signals select one. The
       routed top still read -16.6 ps on the late select, so the tree stage
       clocks the pick registers 34 ps late, which every path out of them
       allows: +19.6 ps in flat timing of route 5.
     - bench (credit and races runs), ``l2f_top_route_5`` flat timing
   * - I5
     - Neither SDC set a maximum transition or capacitance, and the bank's
       models set no slew limit on their pins, so top wires reached bank
       pins at 679 ps.
     - high
     - 150 ps and 90 fF in every SDC, 140 ps on every bank model input pin,
       the bank's inputs driven by a ``BUFx4`` through 42 fF. The top's
       placement repair buffered 349 long nets with 737 repeaters. One
       north pin net, ``wb_data[0]``, still read 183.6 ps in route 5, its
       wire taken through a channel and the edge strip on M2 to M4; the
       top's ECO round put a repeater halfway along it.
     - partition budgets note, ``l2f_top_route_4``, ``l2f_top_route_5``
       sign-off
   * - I6
     - The flow's own reading of hold differed from sign-off's by 6.3 ps on
       one request input, and the tree stage put 2,000 hold buffers in at a
       20 ps margin.
     - medium
     - The flow's extraction was already sign-off's (same rules, corner and
       cut resistance, same slacks). The difference lies in the placement
       estimate, which is up to 15.8 ps optimistic on the top's 20 worst hold
       endpoints and 6.6 ps on the bank's, so the top's margin is 16 ps.
     - ``make parasitics-compare``, parasitics record of route 3
   * - I7
     - 8 M4 spacing markers over ``u_bank5`` in the top's DRC.
     - medium
     - Traced to vias between a bank M5 strap 80 nm from the third SRAM's pin
       edge and that SRAM's M4 supply pins, 39 nm from routed wires. The bank
       straps now stand 1 um clear of every SRAM pin edge.
     - ``l2f_bank_route_3`` DRC (no such via near a pin edge); the top's DRC
       of route 5 (no marker in a judged rule)
   * - I8
     - The ECO round routed the whole top again (65 minutes, 4,974 markers).
     - medium
     - Only nets whose pins, places or cells changed lose their wires, and
       every unchanged cell is locked around legalisation. Slew is mended
       on extracted wires by sizing drivers up; a net still over the limit
       behind the strongest driver gets one repeater, for its farther loads
       or, with fewer than four loads, halfway along its routed wire.
       ``repair_design`` is no longer run in the round, since its buffers
       were timed with no wire (route 5's first bank round read -18.4 ps on
       one). Incremental global routing starts before the first edit, and
       the round stops if a net has neither wires nor a global route before
       detailed routing, or no route after it (a first top try had left two
       new nets unrouted). The bank's rounds route about 210 nets again in
       under 25 minutes; the top's round routed 43 nets again in 42 minutes,
       since the router's first two passes still sweep the whole die (21.5
       and 17.0 minutes), which stays open.
     - ECO rounds of ``l2f_bank_route_5`` and ``l2f_top_route_5``
   * - I9
     - No sign-off figures recorded.
     - low
     - Full runs with ``--record`` of both levels on one commit, the top on
       its ECO round.
     - ``runs/signoff.csv``
   * - I10
     - Six mutants survived the bench.
     - medium
     - Each got a better bench case, or its argument is written out in the
       verification note.
     - mutant scores in the verification note
   * - I11
     - The bank's input hold buffers took about 230 ps on top-to-bank request
       paths at 679 ps of slew.
     - medium
     - With the slew budget the input edge is 140 ps. Hold repair still
       takes ``HB4xp67`` (130 ps at SS) where a few ps of hold are missing,
       so the bank's ECO round swaps every hold buffer within 20 ps of the
       setup limit for the fastest of its family that keeps hold above
       10 ps (47 in route 5, each gaining 20 to 39 ps). Flat hold of the
       routed pair reads +5.1 ps at FF, which leaves no room to raise the
       bank's minimum input delay from 0, so it stays 0.
     - ``l2f_bank_route_5``; flat timing of the routed pair

Release 1.1 review
------------------

The plan for the first change after release 1.0, a sticky ``wb_sent`` bit in
``STATUS`` made in the metal layers with spare cells, was read against the
released RTL, flow, scan and clock structure. Four findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A ``STATUS`` write with bit 5 is accepted in cycle A, waits behind a
       request for a busy bank and acts in A+3. With ``wb_valid`` high only
       in A+1, a clear at acceptance leaves the bit set, and a clear when
       the sequencer acts erases it. The clear's cycle was undefined at the
       ports.
     - high
     - The clear acts in cycle C, two cycles before the write's ``CFG_OK``
       is valid at the port, which is the read rule's reference cycle. A
       writeback in C wins.
     - ``test=wb_sent``: the clear held in channel 0's queue behind a
       lookup of a busy bank, with writebacks in C-1 and C+1
   * - E2
     - The one spare flop has only ``QN``. Stitched into chain 8 or 9 it
       inverts the chain, and the cure at the chain's end cell is a resize,
       which a metal-only change may not make.
     - high
     - The next scan input takes the true output of the spare inverter that
       also gives ``wb_sent_q`` to the logic. The scan check now fails on any
       inverted chain.
     - scan shift of the changed top, ``make eco-check-scan``; planted fault
       ``scan_invert_chain``
   * - E3
     - Incremental routing moves neighbours and clock trunks, which a
       ``[frozen]`` table of base layers alone does not see, with 5.3 ps of
       hold and 6.4 ps of setup left.
     - high
     - The changed nets are routed in a scratch session in which every other
       net is held as fixed special wiring, then spliced into the database.
       ``[frozen]`` keeps the clock tree (one new sink excepted) and the
       layers from V5 to M9, and grants no exception for spare names.
     - ``[frozen]`` of ``l2f_top_wb_sent``; flat timing of the changed top
   * - E4
     - The nearest clock leaf may be a pick register's, held about 35 ps
       late, which breaks hold from ``wb_valid_q`` (clocked near 265 ps at
       FF).
     - high
     - The flop hangs on ``clknet_leaf_21_clk_quarter1``, an undelayed leaf
       that clocks ``u_flush_seq``, and its scan neighbours are on the same
       leaf. The script stops on a leaf of the pick tree.
     - hold at FF in sign-off and flat timing, leaf named in the run record

Release 1.2 review
------------------

The plan for power recovery by gating the bank's SRAM clocks was read against
the released bank RTL, its clock preparation and flow, the SRAM's Liberty, the
sign-off power check and the records of releases 1.0 and 1.1. Five findings
changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A gate enabled by ``ce_in`` needs it about 150 ps earlier than the
       SRAM does with ``ICGx1`` (49 ps with ``ICGx5``), on the issue path,
       which had 47 ps of slack at placement, in a bank that closed at
       +7.8 ps with no repair allowed by the change.
     - high
     - The gate's enable is an early superset of ``ce_in`` built from
       registers: the SRAM's bit of ``s5_write``, or an open issue slot with
       a valid request or snoop, or a walker candidate with victim queue
       space (``vq_free_any``, an OR of the queue's entry registers, which
       the measured duty showed to be needed). An assertion in the
       patched RTL requires the enable in every cycle in which ``ce_in`` is
       high. Cells in the enable's cone are resized only where sign-off
       timing needs it, and each is listed.
     - setup at SS on the gates' enables in sign-off; the assertion in every
       bench run, seen to fail on the planted fault
       ``sram_cg_missed_enable``
   * - G2
     - Each SRAM already has its own ``BUFx8`` as a sink of the tree, so a
       gate in series adds its whole delay. ``ICGx1`` on this load gives
       159 ps and a 325 ps slew at SS, with an SS to FF delay ratio of 2.16
       against the tree's 1.77, which no tap can match at both corners.
     - high
     - The gate replaces the buffer on the same input net and at its place.
       The move of each SRAM clock pin's arrival is budgeted against the
       SRAM paths' setup at SS and hold at FF.
     - sign-off and flat timing of the SRAM paths; each SRAM clock pin's
       arrival at SS and FF before and after in the run record
   * - G3
     - The top counts each bank at the bank's own sign-off figure
       (198.004 mW = 11.095 + 8 x 23.3636). A bank at 16.4 mW gives a block
       of 142.3 mW, over its 142 mW.
     - medium
     - The bank's target is 16.3 mW.
     - the ``power_mw`` goals of ``l2f_bank_sram_cg`` and ``l2f_top_sram_cg``
   * - G4
     - Release 1.0 clocks every SRAM in every cycle, so its power breakdown
       cannot show the duty on which the saving depends.
     - medium
     - The duty of each SRAM's ``ce_in`` and of the gate's enable is
       measured from the workload's simulation and recorded, with the saving
       it predicts.
     - ``make sram-cg-duty``; the breakdown and duties before and after in
       the run record
   * - G5
     - The bank's LEF names its source database on its first line, so an
       unchanged abstract fails a byte comparison.
     - low
     - The new LEF must equal release 1.0's byte for byte apart from that
       comment line.
     - ``make sram-cg-interface``, which states the one line that it skips

The enable's terms were checked against the pipeline: ``sram_enable`` covers
reads, snoop reads, S5 writes, ECC and injection write-backs and the
initialisation sweep. Reset clears ``s5_write`` and blocks issue, ``ce_in`` is
already low in shift, no port reaches ``ce_in``, and sign-off's power check
counts gated clock activity and adds the fixed SRAM power on top.

Release 1.3 review
------------------

The plan for the flush start that waits for owed responses, the pacing of
configuration packets on channel 0 and the scan enable timed in shift was
read against the requirements, the plan, the interface and the integration
notes, without the RTL. Eight findings changed the documents. The first three
came from definitions that the plan left loose; the RTL already counted as
the fixes state.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - A count of owed responses that ends when the merge takes a response
       into its landing register lets the walk start while a ``FILLED``
       waits there for a credit-bound snoop. The line's writeback request
       then leaves two cycles before its ``FILLED``.
     - high
     - A response is owed until it leaves the landing register for an
       output register, and a bank's one landing register keeps its
       responses in order on both channels. The plan and the interface say
       so.
     - bench run ``ordering``, scenario B
   * - H2
     - A count read in the start packet's cycle misses a ``FILL`` that the
       bank takes in that cycle, issues in the next cycle and serves, since
       ``req_hold`` reaches issue two cycles after the start acts.
     - high
     - The count is taken in the cycle after the start acts, so it holds
       every request taken up to and including the start's cycle. A request
       taken later issues after ``req_hold`` and is refused.
     - bench run ``ordering``, scenarios A and B
   * - H3
     - A ``BAD_REQUEST`` could pass a bank response that waits in a landing
       register if the channel's owed count ended at the landing register.
       A configuration packet behind a malformed one waits as long as it
       does, which the configuration timing did not name.
     - medium
     - The channel's count also ends when the response leaves the landing
       register, as the plan now states. The configuration timing names the
       malformed request as a cause of waiting.
     - none yet: no bench case holds a response in a landing register
       behind a malformed request (open item)
   * - H4
     - The bank's timing models are written in ``func``, where ``scan_en``
       is held at 0, so the top's shift sign-off sees no check at the
       banks' ``scan_en`` pins, and the chip's STA sees none either. The
       bank's 2.0 ns outside its pin and the top's 2.0 ns outside its port
       leave the top's distribution delay to neither.
     - medium
     - Flat timing of both levels in shift times every path from the
       ``scan_en`` port to each bank's scan flops, clock gates and SRAM
       enables. No shift-mode model is written, and the README lists that.
     - ``make repair-checks`` (flat timing, ``shift`` at SS and FF)
   * - H5
     - The interface started the walk in the cycle after the last owed
       response is valid at the port; the design pulses ``walk_start`` in
       that cycle.
     - low
     - The interface gives the cycle of the ``walk_start`` pulse.
     - bench run ``ordering``
   * - H6
     - The integration notes did not give how soon after its ``FILLED`` or
       ``UPDATED`` a line can be written back, which binds the L2 control.
     - medium
     - The notes give the earliest distance, from the design's stage
       counts and the bench's measurement.
     - bench run ``ordering`` prints the smallest distance seen
   * - H7
     - With several banks' responses ready, the k-th waits behind k
       configuration responses, so "at most one cycle behind configuration
       responses" was false.
     - low
     - Each configuration response delays the channel's tag responses by at
       most one cycle.
     - bench run ``ordering``, scenario C
   * - H8
     - The plan and the integration notes still held ``scan_en`` by case
       analysis in shift and left the tester to switch it with the clock
       stopped.
     - low
     - Both now give the shift budget of ``scan_en`` and its measured
       slack. A capture pulse at the functional period still needs
       ``scan_en`` settled first, since ``func`` holds it at 0.
     - flat timing and both levels' sign-off in ``shift``

Checked and found sound: a request taken after the start's cycle issues
after ``req_hold`` and is refused, no counted response waits for the walk or
the flush, a bank counts as done only after its walk has run, a reset in the
middle clears the counts, and the flush throughput and the snoop latency are
unchanged.

Release 1.4 review
------------------

The plan for ordering data-carrying snoop answers after the ``UPDATED`` of
the updates that their bank applied first, and for holding an ``UPDATE``
while its bank owes a ``FILL``'s response, was read against the
requirements, the plan, the interface and the integration notes. The failing
cases were run in a small directed simulation of the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 35 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - A data-carrying snoop waits for every ``UPDATE`` that its bank takes
       until the snoop's result returns, whatever the set. A ``READ_SHARED``
       accepted in cycle 313, followed by ``UPDATE`` packets to four other
       sets of the same bank in cycles 314 and 316 on both channels, was
       answered in cycle 329, 16 cycles after acceptance, and a later
       ``MAKE_INVALID`` to an idle bank waited behind it (15 cycles).
     - medium
     - Not changed in this release. The interface states the wait exactly,
       and its a+7 figure and the requirement's 9 cycles hold while the bank
       takes no request during the snoop's flight. A compare of each
       ``UPDATE`` taken in that window with the snoop's set would remove the
       wait. The README lists it as open.
     - none in the bench
   * - J2
     - The rule that keeps snoops away from a line while its ``FILL`` is in
       flight was tied to no event at the ports. A ``READ_SHARED`` of the
       line accepted one to four cycles after the ``FILL`` is answered with
       data one cycle before the ``FILLED``.
     - medium
     - The integration notes now have the L2 control complete its system
       read only once the ``FILL``'s response is valid at the port, and the
       interface ties the exception to that cycle.
     - documents
   * - J3
     - A held ``UPDATE`` at the head of channel 0 also holds the
       configuration packets behind it, which the ``STATUS`` bit 5 rules did
       not list among the reasons for a later clear.
     - low
     - The interface lists it.
     - documents

Checked and found sound: every wait chain through snoop order, victim
writebacks and credits, cancel notices, the limit of four owed responses,
``BAD_REQUEST`` answers, configuration packets and the flush's walk start
ends, since an ``UPDATE`` always leaves ahead of any ``FILL`` of its bank. An
``UPDATE`` racing a ``READ_UNIQUE`` of its line at offsets of 0 to 10 cycles
gave every answer that reflects the ``UPDATE`` 5 to 10 cycles after the
``UPDATED``. A held ``UPDATE`` gets its bank after at most one more ``FILL``
response, and the flush rate, the clean sweep and the time from reset to
ready are unchanged.
