Release 1.4: the top laid out again with a second ECO round
===========================================================

Run ``l2f_top_repair_2`` ended one endpoint short of setup after the top's
single ECO round, and a trial of a second round stopped on a name clash of
the clock leaf split. Three changes followed, and the top was laid out
again from synthesis in the same work folder, around the unchanged bank of
release 1.2, at 12 threads. Run ``l2f_top_repair_3``, from the sources of
commit 4172e61.

- The snoop order RTL selects one packed dimension at a time, so that
  Icarus elaborates it. The reset check had failed to compile on
  ``update_put[b][k]`` and similar selects with two variable indices. A
  yosys equivalence run (``equiv_make``, ``equiv_simple``, ``equiv_induct``)
  proves ``l2f_req_dist`` and ``l2f_snoop_dist`` equal to the previous text,
  and fails on a changed mask.
- The clock leaf split names each copy with the first free index.
- The top's ECO script runs rounds. After a round the top is extracted
  again in the same session, and a second round runs while a corner's
  worst setup or hold slack is under 2 ps.

A trial of the new script on the routed database of ``l2f_top_repair_2``
(-2.5 ps) reached +6.2 ps after one more round, and a forced second round
extracted, read back and restarted incremental routing without error.

Synthesis to routing
--------------------

Synthesis gives 29,644 cells (``l2f_top_repair_2``: 29,613), since the
rewritten selects map slightly differently.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (flow)
     - hold (flow)
     - overflow, DRC
   * - placement (ideal clock)
     - +0.3 ps after repair
     -
     -
   * - tree
     - +0.8 ps after repair
     - 844 buffers added (the cap)
     -
   * - global route
     - +20.1 ps at the 20 ps margin
     - no violation at the 5 ps margin
     - 0 overflow (11.6% of the resources)
   * - detailed route
     -
     -
     - 0 violations, 64 minutes at 12 threads

ECO rounds
----------

Before the first round, on its own extraction::

  corner      setup_wns    setup_tns     hold_wns     hold_tns
  WC              -16.1       -136.6         30.4          0.0
  BC              219.8          0.0          7.0          0.0

The first round sized three drivers up for slew, put four repeaters on
long routed wires (three of ``req1_rsp_data`` and one of ``wb_data``),
resized 21 cells (18 of them a Vt swap) to reach +5.7 ps at its 5 ps
margin, added no hold buffer, and routed 89 nets again. Extracted again,
the top read -3.0 ps at SS on two endpoints of the flush sequencer's
``ecc_set_q``, behind the new routes::

  corner      setup_wns    setup_tns     hold_wns     hold_tns
  WC               -3.0         -3.6         30.4          0.0
  BC              220.2          0.0          7.0          0.0

The second round sized one driver up for slew (``u_wb_buffer/_20727_/B1``
had read 150.7 ps against 150), swapped two cells' Vt and one pin pair to
reach +5.5 ps, and routed 8 nets again. The finish report then reads a
worst setup slack of +4.5 ps and no negative slack.

The layout picture is ``runs/l2f_top_repair_3.png``.

Sign-off and own checks
-----------------------

``l2f_bank_repair`` ran in full with ``--record`` on the rebuilt bank and
the bench of commit 4172e61 and gave ``SIGNOFF PASS`` (31 checks, ``faults``
3 of 3); its recorded figures did not change. ``l2f_top_repair`` ran in full
with ``--record`` on this run's database. Its timing reads, in ns::

  func SS   setup +0.0045   hold +0.0304
  func FF   setup +0.2171   hold +0.0070
  func TT   setup +0.1535   hold +0.0147
  shift SS  setup +4.3871   hold +0.0304

The run ended ``SIGNOFF FAIL l2f_top_repair`` (29 passed; failed:
``slack``, ``rebuilt``) on two items of bookkeeping, with every other check
passed, ``drc``, ``lvs``, ``ir``, ``bench``, ``gatesim``, ``mutants`` and
``levels`` among them::

  fail pending/*: nothing fails under the pending row l2f_top_repair:slack: remove the row
  error run: rebuilt.committed: there is no file views/release_1_4/l2f_top.lef

The slack row of run ``l2f_top_repair_2`` is removed, and this run's
hand-off views are committed in ``views/release_1_4``. The configuration
has not been run again since. Its recorded figures are in
``runs/signoff.csv`` (setup +4.5 ps, hold +7.0 ps, 126.5 mW, 29,636 cells
by sign-off's synthesis). The ``mutants`` check passed with three
survivors, among them the snoop slot mask mutant (the verification note,
"Release 1.4").

The project's own checks passed on this run, all but flat timing: the
clock report (insertion at most 471.3 ps at SS, skew 67.2 ps), hold buffers
(3.86% of the top's cell area, 4.25% of the block's), SLVT (2.5% of the
block's cells), the floorplan shares, scan shift through every chain of
both levels, the reset check on the patched RTL, and the hand-off models
against flat timing. Flat timing of both levels misses setup at SS on one
endpoint::

  FAIL setup func SS: WNS -4.0 ps, TNS -4.0 ps, 1 failing endpoints
  u_req_dist/head_fill[1] to u_bank7/u_req_queue/tail_data[2] (in the bank,
  behind its input buffer and a 110.9 ps hold buffer)

Flat hold reads +6.2 ps at FF, and the shift mode passes. On the bank's
model the same path ends at ``u_bank7/req_addr[2]`` with +19.1 ps. The
model leaves out the 5% derate of the bank's own input path and clock
tree, which flat timing applies, and only seven bank inputs read under
30 ps on the model. The top's ECO script now gives the setup checks at the
bank inputs 25 ps more uncertainty in its rounds (and writes its SDC
without it). A run of the changed script on a copy of this run's routed
database was still routing when this record was written, so no layout
from it has been read by flat timing or signed off.
