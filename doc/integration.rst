Integration notes
=================

Mikeno-L2F is delivered as one hard block, ``l2f_top``, with its eight bank
partitions placed inside. The die is 468.72 x 234.36 um in ASAP7, with one
clock, one supply pair and signal pins on its north, east and west edges.
Every output leaves from a register. The port formats and the outcome of
every request are in "Mikeno-L2F interface". This note gives what the chip
needs to place the block, clock it, feed it, reset it and test it.

This is release 1.4, at 12 victim queue entries. Its bank is the bank of
release 1.0 with the SRAM clock gates of release 1.2, and its top is laid out
again from the RTL of release 1.4 (run ``l2f_top_repair_4``), on which
``l2f_bank_repair`` and ``l2f_top_repair`` gave ``SIGNOFF PASS`` and the
project's own checks pass. ``make release`` from a clean checkout of
f61c238 rebuilt that layout and every hand-off file byte for byte and gave
``SIGNOFF PASS`` at both levels as release runs, with every own check
passing (run ``release_1_4_run_3``). Its hand-off views are in
``views/release_1_4``.
The ports, pins, outline, supply pins and budgets are those of release 1.0,
so sections that only describe them keep release 1.0's runs. Every figure
below names the run that gave it, and the runs are recorded in ``runs/``. A
figure that rests on the bank's abstract views or on the SRAM's
typical-only model is marked as an estimate.

.. list-table:: Runs that give the figures
   :header-rows: 1

   * - run
     - level
     - state
   * - ``release_1_4_run_3``
     - both levels, 12 entries
     - release 1.4 from a clean checkout of f61c238: the top's final
       database and every hand-off file of ``l2f_top_repair_4`` again, byte
       for byte; ``SIGNOFF PASS`` at both levels as release runs
   * - ``release_1_4_run_1``
     - both levels, 12 entries
     - release 1.4 from a clean checkout of a445de6: the final databases of
       both levels and every hand-off file of ``l2f_top_repair_4`` again,
       byte for byte; the bank signed off as a release run, the top's run
       failed one planted fault
   * - ``l2f_top_repair_4``
     - top, 12 entries
     - release 1.4: the top laid out again around the bank of release 1.2,
       signed off after its ECO rounds with setup +4.5 ps at SS; flat
       timing of both levels +4.5 ps at SS and hold +6.2 ps at FF
   * - ``l2f_top_release_1_0_run_2``
     - top, 12 entries
     - release 1.0: clean build on the bank's in-context models, signed off
       after its ECO round with setup +6.4 ps at SS; flat timing of both
       levels +6.4 ps at SS and hold +5.3 ps at FF
   * - ``l2f_top_release_1_0_run_4``
     - top, 12 entries
     - release 1.0 on commit 9522c81: the same databases byte for byte, with
       the early copies of the top's models; its manifest is the committed one
   * - ``l2f_bank_route_5``
     - bank, 12 entries
     - signed off after three ECO rounds: setup +7.8 ps at SS, hold +9.8 ps
       at FF; the clean build of release 1.0 gives its DEF, netlist and
       views byte for byte, and its database with one of two sums
   * - ``l2f_top_route_5``
     - top, 12 entries
     - first sign-off, after its ECO round: setup +8.1 ps at SS; flat timing
       of both levels +7.8 ps at SS and hold +5.1 ps at FF
   * - ``l2f_top_route_4``
     - top, 12 entries
     - trial through routing on views of the bank of ``l2f_bank_route_3``,
       flow figures only
   * - ``l2f_top_route_3``
     - top, 8 entries
     - an earlier top sign-off, with misses since mended
   * - ``l2f_top_place_8``
     - top, 12 entries
     - global placement only, for the scan chains, spare cells, pin places
       and supply pins of the current RTL and flow

Outline and layers
------------------

The eight banks stand in two rows of four, south row R0 and north row MX, on
either side of a horizontal spine 30.24 um high that holds the top logic. The
die is 468.72 x 234.36 um (109,849 um2) with its core 1.08 um inside every
edge. Bank positions and the derivation of the outline are in the top
floorplan note.

Signals route on M2 to M7 in the top and up to M5 in the banks. Supply
straps run on M5 to M9 across the whole die, with M8 and M9 for supply only,
so the block uses every metal layer of the kit and no chip signal can cross
it. The north pins face the L2 control and the data banks, and the east pins
face the cluster interconnect.

Ports
-----

The table gives every port with its edge, its layer and its budget in the
SDCs. The outside figure is the input or output delay, counted from the mean
clock arrival at the block's registers. Inside is what is left of the 941 ps
cycle after it and 30 ps of setup uncertainty. The minimum delay of every
port is 0 for hold, with 10 ps of hold uncertainty. Every input is driven by
a ``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF.

The slack columns come from flat timing of the top of release 1.4,
``l2f_top_repair_4`` after its ECO rounds, with the eight banks of release
1.2. Each level is read with its final netlist and one extraction of its final
database, which serves both corners, so the FF figures carry the same wire
RC as the SS figures. Setup is timed at SS and hold at FF, in func with
propagated clocks, over every path that starts at an input or ends at an
output. Each row gives its worst bit. ``clk`` is the clock and ``scan_en`` is
held at 0 by case analysis, so neither is timed. The 42 input bits that no
cell reads and the 41 response and writeback bits that the design drives as
0 have no path either, and their rows say so. The figures are measured by
``make port-slack``.

.. BEGIN PORT TABLE (written by tools/port_table.py)

.. list-table:: Ports of ``l2f_top`` (written by ``tools/port_table.py`` from rtl/l2f_top.sv, constraints/l2f_top_func.sdc, constraints/l2f_top_shift.sdc and flow/l2f_top/pins.tcl, slack from flat timing of ``l2f_top_repair_4`` after its ECO rounds, with the eight banks of release 1.2)
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - layer
     - outside, func
     - inside, func
     - outside, shift
     - setup slack at SS
     - hold slack at FF
   * - ``clk``
     - in
     - 1
     - west
     - M4
     -
     -
     -
     - not timed (clock)
     - not timed (clock)
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +85.3 ps
     - +23.8 ps
   * - ``req0_valid``
     - in
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +222.7 ps
     - +39.1 ps
   * - ``req0_ready``
     - out
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +313.7 ps
     - +91.7 ps
   * - ``req0_data[63:0]``
     - in
     - 64
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +93.7 ps on bit 58, bits 56:48 not read
     - +12.3 ps on bit 57, bits 56:48 not read
   * - ``req0_rsp_valid``
     - out
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +286.6 ps
     - +114.8 ps
   * - ``req0_rsp_data[47:0]``
     - out
     - 48
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +172.3 ps on bit 6, bits 35:30 constant
     - +81.7 ps on bit 8, bits 35:30 constant
   * - ``req1_valid``
     - in
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +161.2 ps
     - +84.6 ps
   * - ``req1_ready``
     - out
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +297.1 ps
     - +112.8 ps
   * - ``req1_data[63:0]``
     - in
     - 64
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +18.7 ps on bit 57, bits 56:48, 39:34 not read
     - +15.0 ps on bit 59, bits 56:48, 39:34 not read
   * - ``req1_rsp_valid``
     - out
     - 1
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +284.1 ps
     - +113.1 ps
   * - ``req1_rsp_data[47:0]``
     - out
     - 48
     - north
     - M7
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +230.3 ps on bit 4, bits 35:8 constant
     - +104.1 ps on bit 43, bits 35:8 constant
   * - ``snp_valid``
     - in
     - 1
     - east
     - M4
     - 471 ps
     - 440 ps
     - 2.0 ns
     - +108.3 ps
     - +51.8 ps
   * - ``snp_ready``
     - out
     - 1
     - east
     - M4
     - 471 ps
     - 440 ps
     - 2.0 ns
     - +141.4 ps
     - +138.8 ps
   * - ``snp_data[55:0]``
     - in
     - 56
     - east
     - M4
     - 471 ps
     - 440 ps
     - 2.0 ns
     - +127.0 ps on bit 55, bits 51:34 not read
     - +16.4 ps on bit 9, bits 51:34 not read
   * - ``snp_rsp_valid``
     - out
     - 1
     - east
     - M4
     - 471 ps
     - 440 ps
     - 2.0 ns
     - +187.7 ps
     - +113.2 ps
   * - ``snp_rsp_data[7:0]``
     - out
     - 8
     - east
     - M4
     - 471 ps
     - 440 ps
     - 2.0 ns
     - +60.9 ps on bit 7
     - +127.8 ps on bit 5
   * - ``wb_valid``
     - out
     - 1
     - north
     - M7
     - 424 ps
     - 487 ps
     - 2.0 ns
     - +195.2 ps
     - +128.2 ps
   * - ``wb_data[47:0]``
     - out
     - 48
     - north
     - M7
     - 424 ps
     - 487 ps
     - 2.0 ns
     - +185.1 ps on bit 0, bits 47:41 constant
     - +51.5 ps on bit 26, bits 47:41 constant
   * - ``wb_credit``
     - in
     - 1
     - north
     - M7
     - 424 ps
     - 487 ps
     - 2.0 ns
     - +200.8 ps
     - +44.8 ps
   * - ``scan_en``
     - in
     - 1
     - west
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - not timed (case analysis)
     - not timed (case analysis)
   * - ``scan_in[9:8, 5:4, 1:0]``
     - in
     - 6
     - west
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +190.8 ps on bit 5
     - +24.4 ps on bit 0
   * - ``scan_in[7:6, 3:2]``
     - in
     - 4
     - east
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +88.6 ps on bit 2
     - +61.7 ps on bit 7
   * - ``scan_out[9:8, 5:4, 1:0]``
     - out
     - 6
     - west
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +122.5 ps on bit 8
     - +30.5 ps on bit 4
   * - ``scan_out[7:6, 3:2]``
     - out
     - 4
     - east
     - M4
     - 376 ps
     - 535 ps
     - 2.0 ns
     - +333.9 ps on bit 7
     - +80.4 ps on bit 6

.. END PORT TABLE

The north pins are spread over x = 122.3 to 346.5 um, above ``u_bank5`` and
``u_bank6``. The east and west pins lie within the spine, y = 103.14 to
131.22 um, each on an M4 track. ``clk`` stands alone on the west edge in the
south edge strip, 1.9 um above the die's south edge. The database of
``l2f_top_place_8`` holds the pins on the edges and layers of the table (280
north, 75 east, 15 west).

Clock
-----

``clk`` is the only clock and has no asynchronous domain behind it. It runs
at 941 ps (1.0625 GHz) in function and at 10 ns (100 MHz) in scan shift, on
the same pin. The block has no generated or divided clock, and every register
takes the rising edge. Inside, a root buffer beside the pin drives a trunk to
the centre of the spine and an H-tree to four taps, one in the middle of each
bank column, and each tap drives its two banks and the top's registers near
it.

.. list-table:: Insertion delay from the ``clk`` pin
   :header-rows: 1

   * - corner
     - earliest to latest register
     - skew
     - what was timed
     - run
   * - SS
     - 486.4 to 545.6 ps
     - 59.2 ps
     - flow after the tree, placement parasitics, bank registers from the
       bank's views (estimate)
     - ``l2f_top_route_4``
   * - FF
     - 326.4 to 374.8 ps
     - 48.4 ps
     - same
     - ``l2f_top_route_4``
   * - SS
     - 397.4 to 462.5 ps
     - 65.1 ps
     - flat clock report over all 24,557 flop and SRAM clock pins with
       extracted wires, 8 entries; the latest pin is an SRAM's (estimate)
     - ``l2f_top_route_3``
   * - FF
     - 253.7 to 293.2 ps
     - 39.5 ps
     - same
     - ``l2f_top_route_3``
   * - SS
     - 390.8 to 474.2 ps
     - 83.4 ps
     - flat clock report over all 26,411 flop and SRAM clock pins with
       extracted wires, 12 entries, the pick registers' 34 ps of useful skew
       included (estimate for the SRAM pins)
     - ECO round of ``l2f_top_route_5``
   * - FF
     - 253.9 to 309.2 ps
     - 55.3 ps
     - same
     - ECO round of ``l2f_top_route_5``
   * - SS
     - 406.5 to 490.8 ps
     - 84.3 ps
     - flat clock report over all 26,411 flop and SRAM clock pins with
       extracted wires, 12 entries, the pick registers' 35 ps of useful skew
       included (estimate for the SRAM pins)
     - ``l2f_top_release_1_0_run_2`` after its ECO round
   * - FF
     - 257.9 to 322.1 ps
     - 64.3 ps
     - same
     - ``l2f_top_release_1_0_run_2`` after its ECO round
   * - SS
     - 404.1 to 471.3 ps
     - 67.2 ps
     - flat clock report over all 26,857 flop and SRAM clock pins with
       extracted wires, release 1.4 (estimate for the SRAM pins)
     - ``l2f_top_repair_4``
   * - FF
     - 258.6 to 300.0 ps
     - 41.4 ps
     - same
     - ``l2f_top_repair_4``

The limits are 595 ps of insertion to any flop or SRAM clock pin and 100 ps
of skew across the whole block. The last two rows are release 1.4
(``make repair-checks``). Its latest pin is the clock pin of
``u_bank7/g_sram[3]`` at SS and the pick register
``u_wb_buffer/oldest_q[13]`` at FF. The two rows above them are release
1.0, whose latest pin at both corners was the pick register
``u_wb_buffer/oldest_q[4]``.

The cluster clock controller must give:

- one clock on ``clk``, 941 ps in function and 10 ns in shift, with its
  jitter and the chip's own uncertainty within the 30 ps (setup) and 10 ps
  (hold) that the block's SDCs take;
- an edge at our pin early enough that the chip's registers at the other end
  of each port see it when our registers do. The port budgets count from the
  mean clock arrival that the SDC takes. Sign-off's port skew check reads the
  457 port registers of release 1.4 at a mean of 392.9 ps at SS, 304.2 ps at
  TT and 254.2 ps at FF, each within 14.1 ps of it (sign-off of
  ``l2f_top_repair_4``). Any difference counts against the port budgets;
- a driver at least as strong as ``BUFx2_ASAP7_75t_L``, which the SDCs take
  on every input.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. The block has no reset
synchronizer of its own, so the chip must deliver ``rst_n`` already
synchronized, within the 376 ps input budget. A pulse of one cycle resets
both levels. The data banks must be reset by the same reset, so that both
sides start with 8 credits. A reset invalidates every tag, so dirty lines
must be flushed before it, and the block must be reset after a scan test
before functional use.

Let cycle R be the cycle at whose end ``rst_n`` is first sampled low, and
cycle H the cycle at whose end it is first sampled high again.

.. list-table:: Reset sequence, counted from the RTL
   :header-rows: 1

   * - cycle
     - what happens
   * - R
     - a transfer that completes in this cycle is dropped with no response,
       with all work in flight
   * - R+1
     - every valid and every ready at the ports is low; their registers take
       the pin itself
   * - R+2
     - the top's units are in reset, each from a registered copy of the pin
   * - R+3
     - the banks are in reset, after two registers in the top and one of
       their own
   * - H+3
     - the banks leave reset, and each starts its initialisation sweep
   * - H+4 to H+259
     - each bank writes the all-zero word to one set a cycle, 256 sets, all
       eight banks at once
   * - H+259
     - every bank raises ``walk_init_done``
   * - H+262
     - every ready rises and ``STATUS`` bit 4 reads 1; a transfer in this
       cycle is served as usual

The top holds its own units in reset for four cycles after its pin register
rises, until the banks' reset has taken effect. The four-state reset check
(``make check-reset-x``) prints the ports open 262 cycles after release on
commit c453303, as the table gives.

Flush programming
-----------------

A flush is started and watched with configuration packets on request channel
0. Channel 1 answers them ``BAD_REQUEST``. A packet carries the opcode in
[63:60], a request ID in [47:40], the register index in [39:32] and the write
data in [31:0]. Its response carries the ID in [47:40], the status in [39:36]
(4'h8 ``CFG_OK``, 4'h9 ``BAD_REQUEST``, 4'hA ``BUSY``) and the read data in
[31:0]. The packets below use ID ``ii`` and bank mask ``MM`` (8'hFF for all
eight banks).

.. list-table:: Flush sequence on ``req0_data``
   :header-rows: 1

   * - step
     - packet
     - answer
   * - check that the sweep after reset is done
     - ``CFG_READ STATUS``, 64'h9000_ii01_0000_0000
     - ``CFG_OK``, payload bit 4 (initialised) is 1
   * - clear the sticky flags of an earlier flush (optional)
     - ``CFG_WRITE STATUS``, 64'h8000_ii01_0000_000E
     - ``CFG_OK``; complete, ECC error with its count and place, and credit
       overflow are cleared
   * - start
     - ``CFG_WRITE CTRL``, 64'h8000_ii00_0000_MM01
     - ``CFG_OK`` at once, or ``BUSY`` while a flush runs
   * - poll until complete
     - ``CFG_READ STATUS``, 64'h9000_ii01_0000_0000
     - payload bit 1 (complete) is 1 and bit 0 (busy) is 0
   * - check the levels (optional)
     - ``CFG_READ LEVELS``, 64'h9000_ii03_0000_0000
     - [3:0] credits held is 8, [8:4] buffer entries is 0, [19:12] holds the
       done flag of every bank
   * - check for lost lines
     - the last ``STATUS`` payload
     - bit 2 set means the walk invalidated a way with a double-bit error;
       [15:8] counts them and [29:16] give the first one's bank, set and way

For all eight banks the start packet with ID 8'h01 is 64'h8000_0100_0000_FF01,
and the finished flush reads ``STATUS`` payload 32'h0000_0012.

While the flush runs, busy reads 1 from the start packet on, every ``FILL``
and ``UPDATE`` to a selected bank is answered ``REFUSED``, and lookups and
snoops are served as usual. The flush is complete once every selected bank
has walked all its sets with its victim queue empty, the writeback buffer is
empty and all 8 credits are back, for two cycles together. The data banks
must therefore keep returning credits until the end.

A selected bank begins its walk only once every tag request that it took up
to the start packet's reference cycle has been answered at the port, so a
response held for a credit also holds back the walk of its bank. A line
that a ``FILL`` or ``UPDATE`` wrote before the start therefore leaves on the
``wb_`` port no sooner than 10 cycles after its ``FILLED`` or ``UPDATED``
was valid at the response port, and the L2 control must have written the
line's data into its way by then (see `Writebacks, credits and ordering`_).
The 10 cycles are derived from the stage counts for a line in set 0, the
first set that a walk reads (the ``walk_start`` pulse in the cycle of the
response, the walker's read in S0 a cycle after the bank registers it, the
queue entry at S3 and five cycles from the queue to the port).

.. list-table:: Flush duration
   :header-rows: 1

   * - case
     - cycles
     - source
   * - no dirty line, start packet to last bank done
     - 526
     - bench ``test=clean_sweep``, commit 63e3945
   * - each dirty line, credits returned 14 cycles after the request
     - 2.000
     - bench ``test=workload``, commit 63e3945
   * - every line of the L2 dirty (16,384 lines) at that rate
     - about 32,800 (30.8 us)
     - from the line above

With credits returned L cycles after the request, for L of 14 and more, the
flush writes back 8 / (L + 2) lines a cycle at every victim queue depth,
when the dirty lines are spread over the banks.
Faster returns raise the rate up to one line a cycle, which depth 12 reaches
at L = 6. At depth 4 a flush with L = 6 takes 1.05 cycles per line.

Writebacks, credits and ordering
--------------------------------

The ``wb_`` port carries only a request. The line's data stays in its way of
the data banks until the data banks read it. These rules bind the L2
control, the data banks and the interconnect:

- We send a request only with a credit in hand. The count is 8 after reset,
  and ``wb_credit`` returns one credit in each cycle that it is high,
  consecutive cycles included. A credit beyond 8 is ignored and flagged in
  ``STATUS`` bit 3.
- Credits must be returned in the order of the requests.
- A credit may be returned only once the data banks have ordered that
  writeback ahead of any later read of the line. We hold a snoop response
  for the line until then, so a read of a line whose writeback has no credit
  back must get the writeback's data.
- The return of a credit must not wait for any response of ours, because a
  held snoop response waits for that credit.
- The data banks must finish a writeback's read of a way, and a snoop's read
  of a way, before a later refill writes that way. We answer a ``FILL`` that
  displaced a dirty line only after that line's writeback request has left or
  the response of the snoop that cancelled it has left, and every ``FILLED``
  only after the responses of earlier snoops to its bank. The L2 control may
  refill the way as soon as it has the answer.
- The L2 control writes a filled line's data into its way once it has the
  ``FILLED``, and must have done so before the data banks take that line's
  writeback request, or the writeback would carry the older line's data. A
  flush's walk makes no writeback request for a line before the ``FILLED``
  or ``UPDATED`` of the ``FILL`` or ``UPDATE`` that wrote it has been valid
  at the port, and the earliest comes 10 cycles after that response (see
  `Flush programming`_). An ``UPDATED`` is therefore handled like a ``FILLED``: the
  L2 control writes the updated line's new data when it has the ``UPDATED``.
  A snoop answer that carries ``DataTransfer`` and reflects an ``UPDATE``'s
  write comes no sooner than the cycle after that ``UPDATED``, so the L2
  control's write must be ordered in the data banks ahead of a snoop's read
  that starts after the answer, as a refill's write after a ``FILLED`` is.
  Apart from a walk, a line is written back only when a later ``FILL`` to
  its set displaces it, so the L2 control must write the data before it
  sends the next ``FILL`` to the same set.
- The L2 control reads a line from the system before it sends its ``FILL``.
  The interconnect must not order that read ahead of an earlier snoop of the
  line, nor snoop the line until the fill is done. The L2 control therefore
  completes the read to the interconnect only once the ``FILL``'s response
  is valid at the port, and a snoop of the line accepted before that cycle is
  outside these rules. Our answers that carry ``DataTransfer`` reflect an
  ``UPDATE`` only after its ``UPDATED``. A ``FILL`` has no such order of
  its own.

One line every two cycles needs each credit back within 14 cycles of its
request.

Supply, feed points and IR drop
-------------------------------

The block has one supply, ``VDD`` and ``VSS``, with no power domains. The
top's grid has M1 and M2 rails in the spine, channels and edge strips, M5
straps there, M6 straps across the die that join the banks' M5 straps by
vias, M7 straps, and an M8 and M9 mesh. Each bank row has an M6 pair and an
M8 pair along its middle line, where the banks' current enters.

We assume that the chip's supply mesh lies above the block and drops onto
its M9 straps along horizontal lines 43.2 um apart, placed symmetrically
about the middle of the die. Each landing is a supply pin, so the block's
supply pins are exactly its feed points, and the drop analysis feeds the grid
only there. This assumption is to be replaced by the chip's real supply map,
and a sparser map needs the IR check run again.

.. list-table:: Supply pins, in the floorplan of ``l2f_top_place_8``
   :header-rows: 1

   * - net
     - layer
     - pin
     - places
     - count
   * - ``VDD``
     - M9
     - 1.6 x 1.6 um, the strap's width
     - each of the 86 ``VDD`` straps, one every 5.4 um across the die, on the
       lines y = 52.38, 95.58, 138.78 and 181.98 um
     - 344
   * - ``VSS``
     - M9
     - 1.6 x 1.6 um
     - each of the 87 ``VSS`` straps, on the same lines and y = 225.18 um
     - 435

The feed lines lie at y = 9.18 um + k x 43.2 um, but an M9 strap ends at the
outermost M8 strap of its own net (``VDD`` from y = 10.78 to 224.08 um,
``VSS`` from 9.38 to 233.3 um). The line at 9.18 um therefore falls off both
nets and the one at 225.18 um off ``VDD``, so the two nets land on different
lines and ``VDD`` has a fifth fewer feed points.

.. list-table:: IR drop budget and assumptions
   :header-rows: 1

   * - item
     - value
     - set in
   * - static drop, whole block, each rail
     - at most 3% of the supply
     - the specification
   * - top's share, feed pins to any cell or bank supply pin
     - 2.0%, 12.6 mV at the SS supply of 0.63 V
     - ``signoff/l2f_top.limits.toml``
   * - bank's share, bank feed points to any cell
     - 1.0%, 6.3 mV
     - ``signoff/l2f_bank.limits.toml``
   * - top's feed
     - the M9 supply pins above
     - ``flow/l2f_top/supply_pins.tcl``, supply layer M9 in
       ``signoff/l2f_top.limits.toml``
   * - bank's feed
     - where the top's M6 straps cross the bank's M5 straps, nine rows
     - ``signoff/l2f_bank.toml``, written by ``tools/bank_feed_points.py``
   * - corner and current
     - SS, on the bench's workload, each SRAM at 2.0 mW (3.2 mA)
     - the limits files of both levels

.. list-table:: Measured static drop
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - run
   * - bank
     - 0.22%
     - 0.19%
     - the bank of release 1.2, sign-off ``l2f_bank_repair`` (estimate:
       SRAMs at 2.0 mW)
   * - top
     - 0.79%
     - 0.90%
     - ``l2f_top_repair_4`` after its ECO rounds (estimate: SRAMs at
       2.0 mW)
   * - bank, release 1.0
     - 0.33%
     - 0.33%
     - ``l2f_bank_route_5`` (estimate: SRAMs at 2.0 mW)
   * - top, release 1.0
     - 1.18%
     - 1.40%
     - ``l2f_top_release_1_0_run_2`` after its ECO round (estimate: SRAMs at
       2.0 mW); 1.00% and 1.14% on ``l2f_top_route_5``
   * - top grid of route 2 with one bump pair over each bank, banks only
     - 21.7%
     - 30.7%
     - floorplan trial in ``l2f_top_route_2``

Drop outside the block, up to the bumps, is the chip's. The last row is why
the chip needs a mesh of its own above the block: the thin M9 of this kit
does not spread the current of a bank from one bump pair.

Power
-----

.. list-table:: Power at SS on the bench's workload run
   :header-rows: 1

   * - part
     - power
     - source
   * - one bank
     - 14.27 mW, of which 8.0 mW are its four SRAMs at 2.0 mW each (estimate)
     - sign-off of the bank of release 1.2 (``l2f_bank_repair``),
       ``runs/signoff.csv``
   * - eight banks
     - 114.1 mW (estimate)
     - eight times the bank, with the activity of ``u_bank0``
   * - the top's own logic
     - 12.3 mW
     - the block's figure less the eight banks
   * - block
     - 126.5 mW (estimate)
     - sign-off of ``l2f_top_repair_4`` after its ECO rounds,
       ``runs/signoff.csv``

The bank's sign-off runs the top-level bench with the bank as ``u_bank0`` and
takes its activity from the bench's workload. We take the same figure for the
other seven banks. The SRAM figure is the specification's 2.0 mW, not a
measurement.

Scan
----

The design is full scan, with ten chains shifted on ``clk`` at 10 ns. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]`` through ``u_bank<n>`` for n from 0
to 7, and chains 8 and 9 run through the top's own flops. Each bank chain ends
in the two top flops nearest its ``scan_out`` port, so that its scan output
leaves a register beside its pin. Chain 9 ends 13 um from the west edge, but
chain 8 ends 167 um from it in ``l2f_top_place_8``. The SRAMs are not in the chains and are
disabled during shift, so they keep their contents, and ``scan_en`` also
enables every clock gate.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - pins
     - through
     - flops
   * - 0, 1, 4, 5
     - west edge
     - ``u_bank0``, ``u_bank1``, ``u_bank4``, ``u_bank5`` (2,861 each), then
       two top flops
     - 2,863 each
   * - 2, 3, 6, 7
     - east edge
     - ``u_bank2``, ``u_bank3``, ``u_bank6``, ``u_bank7`` (2,861 each), then
       two top flops
     - 2,863 each
   * - 8
     - west edge
     - top flops in the southern half of the spine
     - 1,961
   * - 9
     - west edge
     - top flops in the northern half of the spine
     - 1,960

The scan shift simulation of release 1.4 (``make repair-check-scan``)
shifted every chain at these lengths through the final netlists of
``l2f_top_repair_4``. The bank's 2,861 flops are every flop of its
netlist, the top's 3,937 flops are split as 16 chain ends and two halves,
and spare flops are on no chain. Release 1.0 had 3,491 top flops, with
chains 8 and 9 at 1,738 and 1,737, and release 1.1 added its spare flop
to chain 8. No chain inverts, so
``scan_out[n]`` repeats ``scan_in[n]`` a chain length later. A full load
therefore takes 2,863 shift cycles, 28.6 us at 100 MHz.

Shift timing comes from the shift SDCs. The clock is 10 ns, and every port
has 2.0 ns outside the block in both directions, so ``scan_in`` must be valid
by 2.0 ns after the shift edge, and ``scan_out`` settles at least 2.0 ns
before the next one. The minimum delay is 0 for hold. Flat timing of
release 1.4 (run ``l2f_top_repair_4``, ``make repair-checks``) meets shift
setup by 4.33 ns at SS, on a path from ``scan_en`` to a clock gate in
``u_bank3``, and shift hold by 6.2 ps at FF.

``scan_en`` must be 0 in function and 1 in shift. In shift it is timed like
every other input, with 2.0 ns outside the block: it may change from the
mean clock arrival at the port registers after a shift edge and must be
settled 2.0 ns after it. In the bank's shift sign-off timing
(``l2f_bank_repair``) it meets setup by 7.2 ns at SS and hold at FF, its
closest hold path being SRAM 0's chip enable. In flat timing of release 1.4
(``make repair-scan-en-paths`` on the build of run ``release_1_4_run_3``)
the
paths from ``scan_en`` meet setup by 4.33 ns at SS, at a clock gate in
``u_bank3``, and hold by 37.3 ps at FF, at a flop of the flush sequencer.
The functional SDC holds it at 0, so
a capture pulse at the functional period is timed only once ``scan_en`` has
been low for a full shift cycle or ``clk`` was stopped while it fell. The
timing models are written in ``func``, so they carry no check on
``scan_en``, and the chip's own timing of it rests on this budget.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare gates for a late logic fix in the metal
layers alone. The flow adds them just before global placement, one cluster
for every 1,000 logic cells of a level, fixed on legal sites and marked do
not touch. Each cluster holds a ``TIELOx1``, two ``NAND2x1``, a ``NOR2x1``,
two ``INVx1``, a ``BUFx2``, an ``AO22x1`` (a 2:1 mux with one of the
inverters on its select) and two scan flops of the design's own kind, in
LVT. Every input is tied low through the cluster's net ``spare_NN_low`` and
every output is left open.

.. list-table:: Spare cells
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - where
     - run
   * - bank, each of eight
     - 18
     - 180
     - 23.9 um2
     - the logic rows, mostly above the SRAM row
     - ``l2f_bank_route_4``
   * - top
     - 25
     - 250
     - 33.2 um2
     - the spine and the channels between banks, never the edge strips
     - ``l2f_top_place_8``

A metal-only change uses them as follows:

- Take cells from the cluster nearest the logic to be mended. The flow lists
  every spare with its master and place in ``spare_cells.txt`` among each
  level's reports, and the cells are named ``spare_<cluster>_<kind>``
  (``spare_03_nand2_0``).
- Clear the cells' do-not-touch flag, move their inputs from
  ``spare_<cluster>_low`` to the new nets and connect their outputs.
- A spare flop has its clock pin tied low and is on no scan chain. Using one
  means wiring its clock to a nearby leaf of the clock tree, which adds load
  to that leaf, and the flop stays out of scan.
- Take the wires off the changed nets alone, route them again on the
  routed database, and run the level's sign-off again.

The base layers stay as they were. The ECO stages (``make bank-eco``,
``make top-eco``) resize and add cells and place fillers again, which changes
the base layers, so a metal-only change is a script of its own. A change
inside a bank changes the bank's GDS, which is merged into the top's, so both
levels must be signed off again.

Release 1.1 is such a change at the top (``flow/l2f_top/wb_sent.py``, run
``l2f_top_wb_sent_1``). It took 15 of the top's 250 spares, listed below, and
left the other 235 as they were, among them 49 of the 50 spare flops.

.. list-table:: Spares taken by release 1.1
   :header-rows: 1

   * - cells
     - at (um)
     - function
   * - ``spare_11_flop_0``
     - 192.1, 113.9
     - ``wb_sent_q``, on clock leaf ``clknet_leaf_21_clk_quarter1`` and on
       chain 8 between ``u_flush_seq/mask_q[3]`` and ``u_flush_seq/mask_q[2]``
   * - ``spare_11_inverter_0``
     - 192.7, 113.7
     - ``wb_sent_q`` from the flop's ``QN``, also the next scan input
   * - ``spare_11_nand2_0``, ``spare_11_nand2_1``, ``spare_11_inverter_1``,
       ``spare_11_ao22``
     - 192.4 to 192.9, 112.9 to 113.7
     - next state: set by ``wb_valid``, cleared by a ``STATUS`` write with
       bit 5, and reset
   * - ``spare_11_nor2``, ``spare_13_nor2``, ``spare_13_inverter_1``
     - 192.7, 113.1 and 188.7 to 188.9, 120.7 to 121.2
     - ``STATUS`` read of bit 5 into ``rsp_data_q[5]``
   * - ``spare_24_inverter_0``, ``spare_24_buffer``, ``spare_18_buffer``,
       ``spare_10_buffer``, ``spare_09_buffer``, ``spare_04_buffer``
     - from 352.6, 185.0 to 206.9, 104.0
     - ``wb_valid`` from its port register to the flop, 250 um along the
       spine

The script edits the netlist of the routed top of release 1.0 by name, checks
each net it takes against the cells that synthesis gave it, and routes the
changed nets alone, on M2 to M5, while every other net keeps its wires. The
abstract (LEF) of the changed top is release 1.0's, byte for byte.

Release 1.2: SRAM clock gates
-----------------------------

Release 1.2 recovers power in the banks at the same function, clock, outline
and abstract. Each of a bank's four SRAMs takes its clock through a clock
gate of its own, made as a scripted placement change on the routed bank of
release 1.0 (``flow/l2f_bank/sram_cg.py``, variant ``sram_cg``). The top is
release 1.1's routed database, unchanged, streamed again with the new bank's
GDS. Nothing at a port changes, and the bench, the reference model and the
bench figures are release 1.1's.

The gate (``ICGx5_ASAP7_75t_L``, ``g_sram[m].u_sram/clock_gate``) takes the
place of the ``BUFx8`` that clocked the SRAM, on the same input net. Its
enable is an early superset of the SRAM's ``ce_in`` built from registers,
because ``ce_in`` ends the issue path and the gate needs its enable earlier
than the SRAM does:

.. code-block:: none

   sram_clock_enable[m] = s5_write[m]
                        | ~init_active & ~(|s5_write)
                          & (snoop_valid | request_valid | walk_valid & vq_free_any)

The script builds it from the registers' outputs with nine LVT gates in free
sites, and checks it against this expression over every state of its
inputs. The gate's test enable is ``scan_en``, so the SRAMs are clocked in
shift as before, and ``ce_in`` stays low there.

.. list-table:: Cells of the change (um)
   :header-rows: 1

   * - cells
     - at
     - function
   * - ``g_sram[0..3].u_sram/clock_buffer`` (``BUFx8``), removed
     - 18.2, 30.1, 77.2 and 89.3; 43.74
     - the SRAM clock buffers of release 1.0
   * - ``g_sram[0..3].u_sram/clock_gate`` (``ICGx5``)
     - 14.04, 43.74; 31.97, 43.74; 77.06, 47.25; 90.45, 43.74
     - one clock gate for each SRAM
   * - ``u_pipe/clock_enable_nand_queues``, ``_and_walk``, ``_oai_open``,
       ``_buffer_open``
     - 34.3 to 40.3, 80.7 to 86.9
     - the open term, beside the walker's ``walk_valid``
   * - ``u_pipe/clock_enable_and_quiet``, ``_nand_0`` to ``_nand_3``
     - 39.0 to 43.0, 50.2 to 55.9
     - the write term and one enable for each gate, beside ``s5_write``

No placed cell moved. Fill was taken away only under the new cells and put
back in the gaps. The SRAM clock pins arrive later, by the gate's delay over
the buffer's, and the SRAM paths keep their margins:

.. list-table:: SRAM clock pin arrival (late, ps), extraction of each database
   :header-rows: 1

   * - SRAM
     - SS, release 1.0
     - SS, release 1.2
     - FF, release 1.0
     - FF, release 1.2
   * - 0
     - 198.7
     - 211.5
     - 113.0
     - 120.5
   * - 1
     - 199.4
     - 208.9
     - 112.0
     - 116.6
   * - 2
     - 209.3
     - 218.0
     - 121.5
     - 125.5
   * - 3
     - 210.3
     - 219.1
     - 122.3
     - 126.4

The bank's setup at SS stays at +7.7 ps (+7.8 in release 1.0) and its hold
at FF falls from +9.8 to +6.2 ps, on the paths into SRAM 0, whose gate sits
4 um west of the buffer it replaced. The bank's timing models moved by at
most 0.7 ps on any arc against release 1.0's (``make sram-cg-interface``),
and its LEF equals release 1.0's but for the comment line that names the
database it was written from.

The saving comes from the kit's SRAM model, which charges 1.345 pJ on every
clock edge whether ``ce_in`` is high or not. An SRAM that gates its own clock
would save less. The fixed 2.0 mW that the limits add to each SRAM is
unchanged.

.. list-table:: Power at SS on the bench's workload run, release 1.2
   :header-rows: 1

   * - part
     - release 1.0 and 1.1
     - release 1.2
     - source
   * - one bank
     - 23.36 mW
     - 14.27 mW
     - sign-off of ``l2f_bank_sram_cg``, run ``l2f_sram_cg_1``
   * - the four SRAMs of a bank, less the fixed 8.0 mW
     - 12.12 mW
     - 3.15 mW
     - ``power/instances.tsv`` of the same runs
   * - block
     - 198.0 mW
     - 125.2 mW
     - sign-off of ``l2f_top_sram_cg``, run ``l2f_sram_cg_1``

On the workload the gate's enable is open in 28.3% of the cycles for SRAM 0
and 20.9% for the others, against 28.2% and 20.8% for ``ce_in``
(``make sram-cg-duty``). Every figure here is an estimate in the sense of the
SRAM model above.

The hand-off views of release 1.2 are written by ``make sram-cg-handoff``
into ``build/handoff_sram_cg`` and committed by ``make
sram-cg-handoff-commit`` to ``views/release_1_2``. The top's LEF is release
1.0's file. The top's Liberty models are written again around the new bank.

SRAM model
----------

The ``fakeram_256x64`` memories are the platform's abstract models: an
outline of 16.72 x 42.0 um, pins on M4, a Liberty at the typical corner only
and no layout. The bank's SDCs therefore take the SRAM with a derate of 10%
in both directions, and the top sees the SRAMs only through the bank's views,
which carry those derated paths.

.. list-table:: SRAM derates in the bank's SDCs (``func`` and ``shift``)
   :header-rows: 1

   * - what
     - early
     - late
   * - cell delays (clock to output, 218 ps typical)
     - 0.90
     - 1.10
   * - checks (setup and hold, 50 ps typical)
     - 1.10
     - 1.10

These figures rest on that model and are estimates:

- the bank's setup and hold on paths to and from the SRAMs, above all S1,
  which starts at the SRAM's output (about 240 ps with the derate);
- the insertion delay at the 32 SRAM clock pins, and with it the latest
  clock pin of the flat clock report;
- every top figure timed on the bank's views, which hold the same paths;
- the SRAMs' share of power and IR drop, which is the specification's
  2.0 mW each;
- the GDS, in which each SRAM is an empty cell that the chip's own memory of
  the same footprint and pins must fill.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final databases: the top's signed-off variant and the bank's ECO round.
The top's models take the bank's models that the top was signed off
against. Every file but the GDS names the script and the database that it
came from, in a first comment line or, in Liberty, in the library's
``comment``. The GDS files are the flow's own, written again by KLayout
without the dates that the flow puts in, and the top's is copied only once it
holds eight instances of a non-empty ``l2f_bank``. The SPEF files carry an
empty ``*DATE``. Every hand-off file therefore has the same sum in every build
of the same databases. The flow's own GDS files, named among the sources at
the end of the manifest, still carry their dates.

.. list-table::
   :header-rows: 1

   * - view
     - ``l2f_top``
     - ``l2f_bank``
   * - GDS
     - the top with the eight banks merged
     - the bank
   * - LEF
     - abstract with pins on M4 and M7, supply pins on M9 and every used
       layer obstructed
     - abstract with pins and supply pins on M5 and every used layer
       obstructed
   * - Liberty
     - timing model at SS, TT and FF, each with an early copy for hold
     - timing model at SS, TT and FF
   * - SPEF
     - extracted parasitics at SS and FF
     - same
   * - netlist
     - Verilog after scan insertion, with and without supply pins
     - same
   * - DEF
     - the routed top
     -
   * - SDC
     - ``func`` and ``shift``
     -

The bank's timing models are written in an OpenROAD session a corner, with
the libraries of that corner and wires extracted from the routed database.
The ``func`` SDC is read without the driving cell on ``clk``, which the model
would otherwise count into every arc, so the bank's own models take an ideal
edge at ``clk``. The top's flow and sign-off use the bank's in-context models
instead, written the same way with the clock slew that the top's tree gives
at the bank's first clock buffer (32, 27 and 23 ps at SS, TT and FF, the
means over the eight banks that ``make bank-clock-slew`` reads from flat
timing); that slew makes the bank's first buffer about 10 ps slower at SS.

The top's timing models are written by OpenSTA from flat timing of both
levels: the top's netlist and the bank's, each with the parasitics that its
level's session extracted, one corner a session, with the same SDC
settings. Two corrections are made to what ``write_timing_model`` gives:

- Each clock-to-output table is moved so that, read at the SDC's 4 fF plus
  the pin's own capacitance, it equals flat timing at that load. The command
  takes each output's arrival with the SDC's load and adds the driver's delay
  over the table's load on top (11.6 ps too late at SS on ``snp_rsp_data[7]``
  of ``l2f_top_route_5``), and its lumped driver leaves out the resistance of
  a long last wire (8.7 ps too early at FF on ``scan_out[8]`` of that route
  with the load left out). Around 4 fF the tables keep the driver's own
  slope, which leaves out that wire; on route 5 the ports with long last
  wires were ``scan_out[8]`` and ``wb_data[0]``.
- ``VDD`` and ``VSS`` are added as pins without arcs, as in the abstract.

Every input pin carries a ``max_transition`` of the slew limit that its level
was closed with: 150 ps at the top and 140 ps at the bank. ASAP7 has one set
of extraction rules, so the SPEF files at SS and FF hold the same
parasitics. The netlist with supply pins also holds the tap, decap and
filler cells, which the other leaves out.

``write_timing_model`` gives one clock-to-output table per arc, the late
one, and at the top flat timing's earliest arrivals at the outputs lie up to
35.5 ps under it at SS and 21.1 ps at FF (``wb_data`` at both corners,
release build of release 1.0), and 34.3 and 20.1 ps on the ``wb_`` port in
release 1.4 (``l2f_top_repair_4``). Each of the top's models therefore has an early copy
(``l2f_top_SS_early.lib``, ``l2f_top_TT_early.lib``,
``l2f_top_FF_early.lib``), written in the same session, whose clock-to-output
tables are anchored in the same way at the earliest arrival. Everything else
in the copy, the input checks and the clock-tree arcs included, is the same
as in the model. The chip times setup with the model and hold with the early
copy of the same corner, which OpenSTA reads as follows::

    read_liberty -max l2f_top_FF.lib
    read_liberty -min l2f_top_FF_early.lib

In a scratch OpenSTA session with propagated clocks and one chip register
behind ``wb_data[4]`` at FF, hold took 372.6 ps from the early copy and setup
390.7 ps from the model. The bank has no early copy, since only the top
reads its models and flat timing covers the top's hold into the banks.

The SDC files are the committed constraints with a first line that says so.
They source the sign-off command's ``sdc.tcl`` for the port budgets, so the
chip's timing runs need that file or the budgets written out.

``make handoff-commit`` copies the LEF and Liberty files of both levels into
``views/``, with ``MANIFEST``, which lists the SHA-256 sum and size of every
hand-off file and of the databases and bank views that they came from. It
refuses when a source was named on the command line, as for a trial. The
GDS, SPEF, DEF and netlists are built and not committed. The committed views
come from the clean build of release 1.0 (``l2f_top_release_1_0_run_2``
after its ECO round, with the bank of ``l2f_bank_route_5``, whose DEF,
netlist and views that build gives byte for byte), and ``l2f_top_release_1_0_run_4`` built them again
byte for byte, with the early copies, and wrote the manifest. The top's LEF
is the same as route 5's, and its Liberty models are that build's. Since the
GDS and SPEF files are written without dates, the manifest in ``views/`` is
that of the release run on c35a4a8 (``l2f_top_wb_sent_release_1_1_run_2``),
whose LEF and Liberty files equal the committed ones. Builds of the same
sources have given the bank's final database two sums of the same size,
first differing at global route, with equal DEF, netlist and views; the
manifest holds the one of that run.

Release 1.1 has hand-off views of its own, written the same way from the
changed top by ``make eco-handoff`` into ``build/handoff_wb_sent``. They
differ from release 1.0's as follows:

- ``STATUS`` bit 5 reads the writeback-sent bit (the interface
  specification, "Configuration registers").
- Chain 8 is one flop longer (1,739).
- The Liberty models' arcs moved by less than 1 ps, from the loads that the
  change added to the reset, scan enable and configuration nets.
- The LEF is release 1.0's file, which the hand-off checks against the
  abstract written from the changed top.

``make eco-handoff-commit`` copies the LEF, Liberty files and manifest to
``views/release_1_1``.

Release 1.4's views are written the same way by ``make repair-handoff``
into ``build/handoff_repair``, from the top of ``l2f_top_repair_4`` after
its ECO rounds and the bank of release 1.2, and ``make
repair-handoff-commit`` copies them to ``views/release_1_4``. The top's
models are written against the bank's in-context models of release 1.2. The
release run ``release_1_4_run_1`` built every hand-off file of both levels
again with the sums that the committed manifest gives. Only the manifest
differed, in the two source lines that name the flow's own GDS files, which
carry their dates, and the manifest in ``views/release_1_4`` is that run's.

We check each level's models against flat timing of the level with its
parasitics (``make check-model``): for the worst five arcs of each interface,
and for the shortest and longest clock-tree paths, model and flat timing must
agree within 5 ps at SS and FF. The check reads the sign-off run's netlists
and parasitics, and the model as text. On release 1.4 (``make
repair-check-model`` on ``l2f_top_repair_4``) the bank's models pass within
3.2 ps at SS and 2.5 ps at FF, and the top's models pass with every
compared arc within 0.1 ps at both corners, as on the release build of
release 1.0 and on route 5, since they are written from the same flat
timing: there the check shows that the model holds what flat timing gives (ports, corners, table reading, the anchoring above), and it
fails on a planted 20 ps shift of one table. The top's early copies are
checked the same way against the earliest arrivals, and that check fails
when the fastest table is moved 20 ps late. It does not measure an error of
the modelling method beyond that.
