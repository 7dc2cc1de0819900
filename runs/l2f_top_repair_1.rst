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

Extraction, hand-off and own checks
-----------------------------------

On the same build, in a later session on the same machine: the extraction
of both levels for the own checks (``make repair-extract``), the hand-off
(``make repair-handoff``, committed by ``make repair-handoff-commit`` to
``views/release_1_3``), and ``make repair-checks`` and
``make repair-check-model``. Each view was written in a session of its own
corner. The bank's LEF and its Liberty at SS, TT and FF equal
``views/release_1_2`` byte for byte.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat ``func``, setup at SS, hold at FF
     - +3.9 ps, +5.1 ps (hold at SS +26.3 ps, setup at FF +240.3 ps)
   * - flat ``shift``, setup at SS, hold at FF
     - +4.42 ns, +5.1 ps
   * - worst setup through a bank's pins, ``func`` SS
     - +12.2 ps (``u_bank4``, snoop queue ``in_ready`` to the writeback buffer)
   * - clock insertion, skew
     - 482.0 ps and 82.1 ps at SS, 318.9 ps and 63.7 ps at FF, over 26,437
       flop and SRAM clock pins
   * - hold buffers, SLVT
     - 4.40% and 1.6% of the top; 4.34% and 2.6% of the block
   * - partition floorplan
     - passes, channels 9.936 um
   * - reset check on the patched RTL
     - no unknown control output in 570 cycles
   * - hand-off models against flat timing, both levels, SS and FF, late
       and early
     - pass

Two readings by a query of the same flat sessions, not part of any
check: ``walk_start`` into the banks meets setup by 116.9 ps at SS (from
``u_flush_seq/counted_q`` to ``u_bank3``'s walker) and hold by 109.8 ps at
FF, so the placement reading of +8.6 ps over the bank's 455 ps budget did
not bind. The paths from ``scan_en`` in ``shift`` meet setup by 4.42 ns at
SS and hold by 27.0 ps at FF; the shift setup figure of the block is now a
``scan_en`` path, where release 1.2's was 7.49 ns on a chain path.

Bench
-----

In the bench run ``ordering`` on the repaired RTL, the two walk-start cases
saw the filled line leave on the ``wb_`` port 72 cycles (set 30, bank 5) and
52 cycles (set 20, bank 3) after its ``FILLED``, against the bound of 10
cycles that the integration notes derive for set 0.

Bank sign-off
-------------

``l2f_bank_repair`` on the unchanged bank gave ``SIGNOFF PASS`` with
``--record`` (31 checks, ``antenna``, ``levels`` and ``record`` not
applicable; the record run writes the figures): setup +7.7 ps at SS, hold
+6.2 ps at FF, timing in ``shift`` with ``scan_en`` free (``scan_en``
meets setup by 7.2 ns at SS and hold at FF, its closest hold path being
SRAM 0's chip enable), power 14.268 mW, IR, ``drc``, mutants with seven
survivors, ``faults`` 3 of 3 and ``frozen``. An earlier full run of the
same configuration had passed the same checks and failed only ``record``,
for lack of a row in ``runs/signoff.csv``.

Top sign-off
------------

``l2f_top_repair`` then gave ``SIGNOFF PASS`` with ``--record`` (31 checks,
``frozen``, ``antenna`` and ``record`` not applicable; the record run writes
the figures), on the views of commit 57a420f: setup +4.2 ps at SS, hold
+5.1 ps at FF, power 125.3 mW against the 142 mW goal, 25,483 cells at
synthesis by sign-off's count, ``levels`` against the bank's report,
``drc``, ``lvs``, ``gatesim``, ``ir``, mutants with two survivors (both in
the bank's RTL) and ``faults`` 4 of 4. ``make repair-target-ir`` on the two
reports: 1.213% at the top and 0.220% in the bank, 1.433% together.

Scan shift
----------

``make repair-check-scan`` failed first on time: the bank's two shift
simulations ran past their 150 s time-out on an idle machine. Run by hand
with a longer time-out, every chain shifted as traced: the bank in 184 s
(chain 0 at 2,861 flops) and the top in 405 s (banks' chains at 2,863,
chain 8 at 1,751, against 1,739 in release 1.1, and chain 9 at 1,750,
none inverted). Release 1.0's took
58 s and 188 s; the bank netlist here carries release 1.2's SRAM clock
gates. The time-outs are now 600 s and 1,200 s, and the check was run again
with them.
