Release 1.4: the top laid out again for the snoop order repair
==============================================================

Release 1.4 changes the top's RTL in three files (``l2f_req_dist``,
``l2f_snoop_dist``, ``l2f_top``), so the top is laid out again from the
patched RTL, around the unchanged bank of release 1.2, in the same work
folder and with the same make targets as release 1.3. The build started
from commit e431b91's flow files and the sources of cfda131 on the machine
that had built release 1.3. Run ``l2f_top_repair_2``.

Synthesis and placement
-----------------------

Synthesis gives 29,613 cells, against 25,491 for release 1.3. The request
distribution grows from 3,084 to 4,920 cells with its answer ring and the
``UPDATE`` hold, and the snoop distribution from 7,690 to 9,650 with each
snoop's set compare and its mask of owed updates. The area grows far less,
from 47,800 to 48,200 um\ :sup:`2` at synthesis, since most new cells are
small gates.

Placement repaired the placed top to +2.5 ps of setup with an ideal clock
(release 1.3: +0.7 ps), by the same reading on the database.

Tree, global and detailed routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (flow)
     - hold (flow)
     - overflow, DRC
   * - placement (ideal clock)
     - +2.5 ps after repair
     -
     -
   * - tree
     - +0.03 ps after repair
     - 844 buffers added
     -
   * - global route
     - +20.1 ps at the 20 ps margin
     - +5.3 ps, 8 buffers added
     - 0 overflow (11.6% of the resources)
   * - detailed route
     -
     -
     - 0 violations after 7 passes, 51 minutes at 12 threads

The tree stage started from 124 endpoints under 0 ps, the worst
``u_bank3/req_addr[5]`` at -71.9 ps, where release 1.3 had 13. The bank's
address select now also reads the ``UPDATE`` hold. At global routing the
new ``slot_follows`` registers of the snoop distribution were among the
last endpoints that the repair raised to its margin.

The ``make repair-top`` step that follows routing first rebuilt release
1.0's bank ECO round, release 1.2's clock gates on it and that bank's views,
because the bank's ECO rule depends on its scripts by date and the checkout
was new. The clock-gate script again gave four gates, nine enable gates and
25 held nets in its repair stage. The bank's sign-off below ran on that
rebuilt bank.

ECO round
---------

Before the round, on its own extraction::

  corner      setup_wns    setup_tns     hold_wns     hold_tns
  WC              -16.8        -43.7         29.6          0.0
  BC              226.4          0.0          6.9          0.0

The round moved 30 flops of one leaf to a copy of their clock buffer, put 4
repeaters on long routed wires, resized 42 cells (37 of them a Vt swap) to
reach +5.2 ps of setup at its 5 ps margin, added 10 hold buffers to reach
+5.2 ps of hold, and routed 150 nets again with no violation left. The
finish report then reads a worst setup slack of -2.5 ps, on one endpoint:

  u_wb_buffer/sent_bank_q[1] to u_wb_buffer/rel_valid[4], func, SS: -2.54 ps

The new routes of the round moved that path, which the round's repair had
left at +5.2 ps. The flow runs one ECO round, so the miss stands in
``signoff/pending``, and a second round on the routed database is the next
step. A trial of such a round, the same script on the first round's
database as a further variant (not committed), stopped at once::

  Error: eco.tcl, 80 invalid command name "NULL"

The clock leaf split names its buffer copies ``clock_leaf_split_N`` from 0
in every round, so the second round's first copy clashed with the first
round's and was not created. The split must name its copies apart before a
second round can run. The top's own cells take 4,887 um\ :sup:`2` (release 1.3: 4,092), of
which the 844 hold buffers of the tree stage and the repair buffers take most
of the growth.

Sign-off
--------

``l2f_bank_repair`` ran in full with ``--record`` on the rebuilt bank and the
release 1.4 bench (sources of 8c0d0da) and gave ``SIGNOFF PASS`` (31 checks,
``faults`` 3 of 3, bench figures 2, 526, 8, 2); its recorded figures are in
``runs/signoff.csv``. A run of ``l2f_top_repair`` with ``--only`` on every layout
and timing check gave ``FAIL slack``::

  FAIL  slack  29 of 30 items passed
    fail setup/func/SS: -0.002541 ns (at least 0), u_wb_buffer/sent_bank_q[1]$_DFFE_PP_/QN
    to u_wb_buffer/rel_valid[4]$_SDFF_PN0_/D; 1 of 8666 endpoints miss, by 0.002541 ns in all

Every other check of that run that finished passed: size, placement,
structure, grid, crossings, equiv, macros, electrical, parasitics, corners,
rtl. The run was stopped before power, ir, drc, lvs and gatesim finished.
Separate runs gave ``PASS`` for the top's ``bench`` (15 items, figures 2,
526, 8, 2) and ``coverage`` on the sources of cfda131, and ``mutants`` on
those of 8c0d0da with three survivors, one in the new mask logic (the
verification note, "Release 1.4").
