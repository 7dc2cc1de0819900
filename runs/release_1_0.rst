Release 1.0 run: both levels from a clean checkout
==================================================

We cloned commit d79e513 into an empty folder, so that ``build/`` started
empty, and ran ``make release`` there, with the bank's flow on 4 threads and
the top's on 12. The RTL, constraints and flow scripts of d79e513 are those
of the signed-off commit f84b3a9; only the make files, the release script,
documents and the top's thread count differ. The top was therefore placed on
the signed-off bank's models from the start, where route 5 had been placed
and routed on the models of the bank's earlier ECO rounds.

The first release script asked each level's sign-off for ``--release
--record`` together, and the command refused at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The bank's release run was then started by hand, and the top's steps after
its flow were run by hand in the order that the script now follows (commits
d58d5e6 and f3f7f8a): a run of the recorded checks with ``--record``, which
also gives the ``ir`` report that the IR-split fault reads, then the release
run, with the project's own checks on the flow's extracted copies beside it
and the IR split last. Apart from those steps and the dates set after the
stamp fault described below, nothing in the clone was changed by hand.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - time
   * - bank, synthesis to its ECO round, extraction and hand-off views
     - 23:31
     - 01:35
     - 2 h 03 min, beside the release runs on the signed-off databases
   * - bank release run (by hand)
     - 01:37
     - 02:03
     - 26 min
   * - top, synthesis to GDS on 12 threads
     - 01:35
     - 03:16
     - 1 h 41 min, detailed routing 49 min
   * - top restarted from synthesis by a stale stamp, stopped
     - 03:16
     - 03:41
     - synthesis to placement rebuilt byte for byte
   * - top ECO round
     - 03:48
     - 04:26
     - 37 min, 35 nets routed again
   * - top extraction and hand-off views
     - 04:26
     - 04:28
     - 2 min
   * - top record run with ``ir``
     - 04:26
     - 04:43
     - 17 min, beside the hand-off and the release run
   * - top release run
     - 04:28
     - -
     - still running when this record was written

The stamp fault: the release script built the bank's views only as an
order-only prerequisite of the top's stages, and the top's synthesis stamp
was summed before they existed. When ``make top-eco-final`` summed it again,
with the views present, its text had changed, and make started the top again
from synthesis. We stopped it during the tree stage. The flow prints a sum
of every stage's database, and synthesis, floorplan and every placement
step gave the same sums as the first pass, so we set the dates of the first
pass's tree, routing and final databases after them and ran the ECO round
from there. The stamps now wait for the views and fail on a missing input
(commit 4e0863d).

Bank
----

The clean rebuild gave exactly the signed-off bank. Its hand-off LEF and
Liberty at SS, TT and FF equal the committed views byte for byte, its ECO
round placed the same 25,532 filler cells, and every recorded figure equals
``runs/signoff.csv``. The release run passed in 26 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 1554 s
   PASS  faults       3 of 3 items passed, 134 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l2f_bank: 30 passed; not applicable: frozen, antenna, levels, goals

Top
---

The clean top was synthesized and placed on the signed-off bank's models
(3,491 scan flops in two chains of 1,746 and 1,745), so its placement and
tree differ from route 5's. The tree stage balanced the four
taps within 11 ps at SS and clocked the pick registers 34.5 ps late, as in
route 5, but it left one net of the ``clk_quarter2`` tree,
``clkbuf_2_2_0_clk_quarter2``, driving 15 leaf buffers over the 150 ps slew
limit. The flow's reports carried it through every later stage:

.. list-table::
   :header-rows: 1

   * - report
     - setup at SS
     - slew pins over 150 ps
   * - after the tree
     - (repair follows in the stage)
     - 15
   * - global route
     - +20.5 ps
     - 20
   * - final, before the ECO round
     - -10.8 ps (``u_wb_buffer/sent_bank_q[0]`` to ``rel_valid[4]``)
     - 16
   * - final, after the ECO round
     - +3.4 ps
     - 15, worst 175.5 ps at ``clkbuf_leaf_37_clk_quarter2/A``

The ECO round put a repeater on ``req1_rsp_data[41]``, resized 5 cells,
added 5 hold buffers and routed 35 nets again. It found no stronger driver
than the net's BUFx24:

.. code-block:: text

   [WARNING FLW-0985] No stronger cell than BUFx24_ASAP7_75t_L for clkbuf_2_2_0_clk_quarter2, whose net misses slew.

Its leaf split handles a leaf net with registers on it, not a tree net with
leaf buffers, so the misses stay. The flow should have stopped before
detailed routing with slew pins on the tree. The top's hand-off LEF equals
the committed one, and its Liberty models differ from it, as a new layout's
must.

The record run (``--record`` with the recorded checks and ``ir``) passed
all 8 checks it ran, among them slack in both modes at every corner, so
sign-off's own timing of the top on the bank's models meets:

.. list-table::
   :header-rows: 1

   * - figure
     - clean build
     - route 5 with its ECO round (signed off)
   * - setup at SS (sign-off)
     - +3.4 ps
     - +8.1 ps
   * - hold (sign-off)
     - +5.1 ps
     - +5.2 ps
   * - power at the bench's workload
     - 198.0 mW
     - 198.0 mW
   * - static IR drop, worst rail
     - 1.43%
     - 1.14%
   * - wire length
     - 361,860 um
     - 363,983 um
   * - flat timing, ``func`` setup at SS
     - -7.1 ps on 11 endpoints
     - +7.8 ps
   * - flat timing, hold at FF
     - +5.1 ps
     - +5.1 ps
   * - clock insertion and skew at SS (flat)
     - 486.6 ps, 98.7 ps
     - 474.2 ps, 83.4 ps
   * - clock insertion and skew at FF (flat)
     - 334.3 ps, 82.7 ps
     - 309.2 ps, 55.3 ps
   * - hold buffers, block
     - 4.41%
     - 4.37%
   * - SLVT cells, block
     - 2.5%
     - 2.5%

The flat setup miss runs from ``u_bank4/u_snoop_queue/in_ready`` through
the bank's pins to the pick register ``u_wb_buffer/oldest_q[1]``. The flow
times that path on the bank's models, which clock the bank about 10 ps
early (see below), and closed it at +3.4 ps. Route 5 had the margin to
hide the same error. Skew at SS is 98.7 ps against the limit of 100.

``make check-model-top`` on the clean build fails as on route 5, by up to
14.9 ps at SS (``scan_in[6]`` setup) and 11.0 ps (``scan_in[4]`` hold),
and at FF the shortest clock-tree arc reads 154.9 ps in the model against
235.2 ps flat, a miss of 80.2 ps that route 5 did not show and that has
not been traced. The routed clean top after its ECO round is in
``runs/l2f_top_release_1_0.png``.

The top's release run on the clean build was still running when this
record was written, and its verdict is not recorded here.

Release runs on the signed-off databases
----------------------------------------

While the clean build ran, we ran ``signoff run --release`` on the
databases that were signed off on f84b3a9 (bank route 5, top route 5 with
its ECO round), from the working checkout at d79e513. The bank passed (30
checks). The top passed every check but ``faults``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed, 0 s
   ERROR faults       8 of 9 items passed, 848 s
           error model_shifted_arc: the command fails without the fault: make: *** [mk/timing_models.mk:38: check-model-top] Error 1
   SIGNOFF FAIL l2f_top (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna

So the top's own timing-model check had not passed on the signed-off
database either. It had been seen failing on its planted fault, but it had
not been run clean on the top after the ECO round. Run by hand on those
databases it gives:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS, worst
     - FF, worst
   * - reset and scan input setup
     - 8.0 ps (``scan_in[6]``, model -30.2, flat -22.2 ps)
     - 8.7 ps (``scan_in[6]``)
   * - reset and scan input hold
     - 10.6 ps (``scan_in[4]``, model 243.0, flat 253.7 ps)
     - 5.1 ps (``scan_in[4]``)
   * - reset and scan clock to output
     - 7.6 ps (``scan_out[8]``, model 774.8, flat 782.3 ps)
     - 8.3 ps (``scan_out[8]``)
   * - clock tree, longest
     - 8.3 ps (model 431.0, flat 439.4 ps)
     - 0.4 ps
   * - writeback clock to output
     - 4.6 ps (``wb_data[0]``)
     - 5.2 ps (``wb_data[0]``)

Every other group is within 1.0 ps at both corners, and the bank's own models
pass the same check within 3.2 ps. Two causes show in the paths:

- The bank's models are written with an ideal edge at ``clk``, and their
  setup, hold and clock-tree figures are single values. The top gives the
  bank clock pins 28 to 44 ps of slew at SS (20 to 34 ps at FF), and flat
  timing clocks ``u_bank4``'s scan flops about 10 ps later than the model
  says. Rewriting the bank's SS model with a 35 ps transition at ``clk``, as
  a trial outside the flow, brought ``scan_in[4]`` hold to 0.5 ps, but moved
  ``scan_in[6]`` setup to 18.2 ps and broke the longest clock-tree figure
  (249.5 against 458.6 ps). That is not a fix yet.
- ``scan_out[8]`` is driven from ``u_flush_seq`` through 12 buffers, and
  its last wire to the pin takes 19.9 ps. The model's output table takes the
  load as lumped and comes out 7.6 ps early. ``wb_data[0]``, whose
  repeater sits halfway along its wire, shows the same at 4.6 to 5.2 ps.

The tolerance stays at 5 ps, and the miss stands in ``signoff/pending``.

Not run
-------

- ``make release`` has not run through unattended with the fixed make
  files. The steps after the top's flow were run by hand as described above.
- The scan shift simulations ran past their time-outs (150 s for a bank
  run, 300 s for a top run) beside the top's release run, so
  ``check-scan`` failed on the clean build without judging a chain. They
  were not run again.
- The port table of the integration notes was not regenerated on the clean
  build; it gives route 5's measured slack.
- ``runs/signoff.csv`` in the clean checkout took the clean build's figures
  (its record run). The committed record keeps the signed-off figures of
  f84b3a9, since the clean top is not signed off, and the committed views
  keep the signed-off databases' models.

The second release run, with the top on the bank's in-context models, is recorded in
``runs/release_1_0_run_2.rst``.
