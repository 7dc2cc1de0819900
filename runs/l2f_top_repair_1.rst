Release 1.3: the top laid out again for the flush and merge repairs
===================================================================

Release 1.3 changes the top's RTL in three units (``l2f_flush_seq``,
``l2f_req_dist``, ``l2f_rsp_merge``) and the shift SDCs of both levels, so
the top is laid out again from the patched RTL, around the bank of release
1.2, whose layout does not change. The build started on a new machine from
commit e5b7f4f: the bank of release 1.0 and its ECO round were built from
the committed sources and release 1.2's clock gates were laid on it
(``make sram-cg-final``). The clock-gate script again gave the four gates,
nine enable gates and the 25 held nets of its repair stage that run
``l2f_sram_cg_1`` lists, and the bank's hand-off views equal the committed
``views/release_1_2`` byte for byte. Run ``l2f_top_repair_1``.

Synthesis and placement
-----------------------

Synthesis of the patched top gives 25,491 cells (release 1.0: 25,342), of
which ``l2f_flush_seq`` holds 1,050 with its start count. Synthesis,
floorplan and placement took the committed hand-off views of the release
1.2 bank. Placement at 8 and at 12 threads gave the same database byte for
byte (``3_place.odb``, sha1 ``6d1fd507...``), and the run continued at 12.

``walk_start`` now passes the start count's compare (a mux, an XNOR and an
AND of registers) on its way to each bank, where the bank budgets 455 ps
outside its pin. At placement, timed with an ideal clock on the bank's
model::

  u_flush_seq/counted_q/QN  75.0  fanout 21, buffered to the eight compares
  ...                       ...   NAND2, OA21, AND3, XNOR2, OR4, INV
  place12333/Y             450.9
  u_bank4/walk_start       463.6  required 655.7 (model), slack +192.1 ps

The arrival is 8.6 ps over the 455 ps budget, and the bank's own model
leaves 192 ps. The design was kept, and flat timing is its judge.

Tree, global and detailed routing
---------------------------------

The tree and routing took the in-context views of the release 1.0 bank,
ready an hour before release 1.2's, whose arcs lie within 0.67 ps of them
(``make sram-cg-interface``). The tree stage repaired setup to +0.59 ps and
put 753 hold buffers on 1,780 endpoints under its 16 ps margin. Global
routing left no overflow (10.7% of the resources used) and the flow's
timing on its parasitics read setup +20.9 ps after repair at a 20 ps margin
and hold +5.1 ps. Detailed routing ended with 0 violations after four
optimization passes, in 69 minutes beside other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (flow)
     - hold (flow)
     - overflow, DRC
   * - placement (ideal clock)
     - +0.7 ps after repair
     -
     -
   * - tree
     - +0.59 ps
     - 753 buffers added
     -
   * - global route
     - +20.9 ps
     - +5.1 ps
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations

ECO round
---------

The round (``make repair-top``) timed the routed top with its own extraction
and release 1.2's in-context bank views. Before it::

  corner      setup_wns    setup_tns     hold_wns     hold_tns
  WC                0.4          0.0         22.4          0.0
  BC              220.3          0.0         -3.6        -10.3
  u_wb_buffer/_14302_/B1   limit 150.00  slew 155.03  slack -5.03 (VIOLATED)

It resized 58 cells (57 of them a Vt swap) to reach +9.8 ps of setup at its
5 ps margin, added 12 hold buffers to reach +5.0 ps of hold, and routed 223
nets again with no violation left. The finish report reads a worst setup
slack of +4.2 ps on the flow's single extraction.

Bank sign-off and what was not run
----------------------------------

``l2f_bank_repair`` on the unchanged bank passed 31 checks, among them
timing in ``shift`` with ``scan_en`` free (setup +7.24 ns at SS, hold +6.2 ps
at FF; ``scan_en`` itself meets setup by 7.2 ns at SS and hold at FF, its
closest hold path being SRAM 0's chip enable), power 14.268 mW, mutants with
seven survivors, ``faults`` and ``frozen``. It failed ``record`` only,
because ``runs/signoff.csv`` had no row for the new configuration; a run with
``--record`` of the recorded checks followed.

Not run on the new top yet: the extraction and hand-off
(``make repair-extract``, ``make repair-handoff``), the sign-off of
``l2f_top_repair``, flat timing of both levels, the clock report, the
shares, the IR split, the model checks and the scan shift simulation, so
release 1.3 is not signed off. The top's synthesis, ``signoff --early`` on
it, its function and coverage (bench 15 of 15, coverage 100%) and its
mutants (two survivors, both in the bank's RTL) pass in CI on commit
e5b7f4f (12 of 12 checks).
